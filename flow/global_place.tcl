# ============================================================================
# global_place.tcl : scan stitch and supplies after global placement
# ============================================================================

source $::env(WEFT_ROOT)/flow/scan_stitch.tcl
source $::env(WEFT_ROOT)/flow/connect_supplies.tcl
