# ============================================================================
# global_route.tcl : routing layers and capacity before global route
# ============================================================================

source $::env(FASTROUTE_TCL)

# The platform takes a quarter of every layer's capacity. After the first
# iteration of detailed routing on grt-6, M2 held 47,000 of the 72,070
# violations (end-of-line keep-out, shorts, end-of-line spacing) and M3
# 17,000, while global route had used M2 to 47.6%, M3 to 50.6% and M4 to M7
# to 13 to 37%. Global route therefore leaves more of M2 and M3 to the pin
# access of the cells and moves wire to the layers above. With M2 0.55,
# M3 0.40 and M4 0.30 (grt-7), M2's demand fell by a third but 62 edges
# overflowed on M2, M4, M5 and M6. The setting below, between the two,
# overflowed 8 edges on M4 and M6 (grt-8).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

source $::env(WEFT_ROOT)/flow/connect_supplies.tcl
