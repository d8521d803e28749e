# ============================================================================
# trial_route.tcl : global route of the placed block for congestion
# ============================================================================

# Routed in its own session and never saved: the clock and reset trees are
# not built yet, so their nets route as plain high-fanout nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
