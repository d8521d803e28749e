# ============================================================================
# handoff_sdc.tcl : self-contained SDC of one mode
# ============================================================================

source $::env(WEFT_ROOT)/flow/handoff_views.tcl

read_corner_views $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The budgets are measured on the built tree, as in sign-off
set ::clock_tree_built 1
source $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

# Slacks under the source SDC, which the read-back of the written SDC must
# give again
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
