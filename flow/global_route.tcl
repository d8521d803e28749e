# ============================================================================
# global_route.tcl : routing layers and capacity before global route
# ============================================================================

source $::env(FASTROUTE_TCL)
source $::env(WEFT_ROOT)/flow/connect_supplies.tcl
