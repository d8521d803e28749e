# ============================================================================
# grt_repair.tcl : slew and capacitance repair on global-route wires
# ============================================================================

# The tree stage repairs on placement estimates, which saw none of the long
# global-route wires: on grt-5, 788 slew, capacitance and fanout misses and
# a setup slack of -391.2 ps. This stage repairs slew, capacitance and
# fanout with global-route parasitics (repair_design, legalization,
# incremental route), as the stock stage does first.
#
# Setup repair is not run here. A trial of 'repair_timing -setup
# -repair_tns 5' after these steps, on the same database, took the worst
# slack from -295.9 to -37.6 ps in its first 240 iterations and to -31.1 ps
# in 634, but had not ended after 137 minutes, and -max_iterations 40 did
# not stop it either (run grt-6 in the global route record). Hold stays
# with the tree stage's buffers. What is left shows in sign-off.
#
# The thread count is pinned here, so that the repair repeats exactly
# whatever NUM_CORES the make call gives.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 4_cts.sdc
set_thread_count 6
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

proc grt_repair_status {tag} {
  puts [format "GRT-REPAIR %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $tag [clock format [clock seconds] -format %T] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $::env(REPORTS_DIR)/5_1_grt_repair_$tag.drv
}

grt_repair_status start

global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_repair_status design


report_checks -path_delay max -fields {fanout cap slew} -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
