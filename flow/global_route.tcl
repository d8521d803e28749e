# ============================================================================
# global_route.tcl : routing layers and capacity before global route
# ============================================================================

source $::env(FASTROUTE_TCL)

# The platform takes a quarter of every layer's capacity. After the first
# iteration of detailed routing on grt-6, M2 held 47,000 of the 72,070
# violations (end-of-line keep-out, shorts, end-of-line spacing) and M3
# 17,000, while global route had used M2 to 47.6%, M3 to 50.6% and M4 to M7
# to 13 to 37%. Global route therefore leaves more of M2 and M3 to the pin
# access of the cells and moves wire to the layers above, which keep more
# of their capacity than the platform gives them. With M2 0.55, M3 0.40
# and M4 0.30 (grt-7), and with M2 0.45 and M3 0.35 (grt-8), the layers
# above kept the platform's 0.25 or less and overflowed (62 and 8 edges).
# Three settings with M4 to M7 at 0.10 to 0.20 then all routed without
# overflow (runs grt-9a to grt-9c, global route record); the one below cut
# M2's demand by a quarter against grt-5, used the least wire, and gave the
# best setup and hold slack at the start of the repair stage. On rb-5's
# tree stage that setting overflowed 1,789 edges, all in the southwest
# 60 um of the core, where the segment ports' hold buffers brought the
# cells to 84% of the area; M4 to M7 then give up no capacity (grt-20).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.0

# Clock nets on M5 to M7, the layer on which the tree stage estimates them
# (flow/cts.tcl). On cts-11's database this moved the latest register 19.7
# ps earlier on global-route parasitics and left 424 registers over 350 ps
# instead of 1,787, with the same total wire and no overflow (probes
# clkbase and clkm5, run record "Routed clock of the current RTL against its
# estimate"); routed sign-off had read 389.1 ps at that register (so-3).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

source $::env(WEFT_ROOT)/flow/connect_supplies.tcl
