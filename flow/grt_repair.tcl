# ============================================================================
# grt_repair.tcl : slew and capacitance repair on global-route wires
# ============================================================================

# The tree stage repairs on placement estimates, which give nets of a few
# pins a quarter to a half of the wire capacitance that global route gives
# them (global route record, grt-9b). This stage repairs on global-route
# parasitics: slew, capacitance and fanout first (repair_design), then
# setup, then hold, each followed by legalization and an incremental route.
#
# Setup repair runs the resizer's LEGACY phase on the worst 5% of the
# failing endpoints. On grt-9b's database it took the worst slack from
# -206.5 to -16.7 ps and ended by itself in 20 minutes; the default phase
# sequence, tried on grt-6, had not ended after 137 minutes, and neither
# form stops at -max_iterations (global route record).
#
# Hold repair uses the kit's delay cells, released for it only, with a
# margin of 5 ps, and is capped at 2% of the instances in buffers; the
# resizer then stops with RSZ-0060, which is caught and printed.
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

global_route -start_incremental
repair_timing -setup -phases LEGACY -repair_tns 5 -setup_margin 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_repair_status setup

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
set before_hold [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental
set_dont_use $delay_cells
puts "GRT-REPAIR hold buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before_hold}]"
estimate_parasitics -global_routing
grt_repair_status hold


report_checks -path_delay max -fields {fanout cap slew} -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
