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
# failing endpoints, capped at 60 iterations. On grt-9b's database it took
# the worst slack from -206.5 to -16.7 ps and ended by itself in 20
# minutes; the default phase sequence, tried on grt-6, had not ended after
# 137 minutes (global route record). Uncapped on the current RTL it took
# 2 hours 32 minutes to reach -12.7 ps (rb-8): each iteration updates the
# required times of the whole block (13 s). With the cap the stage ends in
# 42 minutes at -18.7 ps (gr-f, Repairs record, section 14); a cap of 20
# gave -24.1 ps (gr-e). The phase's closing threshold-voltage swaps run
# after the cap. A larger -max_repairs_per_pass stops OpenROAD 26Q2 on an
# assertion in the timer (gr-c, gr-d).
#
# Hold repair uses the kit's delay cells, released for it only, with a
# margin of 10 ps, and is capped at 5% of the instances in buffers; the
# resizer then stops with RSZ-0060, which is caught and printed.
#
# Run so-1 (drt-11) called for four more steps, all here:
# - a buffer at the scan_clk port, which the flow's port buffering leaves
#   alone (sign-off's port_buffers check);
# - a delay cell on rst_core_n ahead of its synchronizer: func.sdc takes
#   the reset off hold, so the flow never repairs it, but shift mode times
#   it against scan_clk and so-1 read -23.1 ps there at every corner, while
#   the path's own bound (888.9 ps) has hundreds of ps to spare;
# - slew and capacitance margins of 20%, since extraction gave some nets up
#   to 20% more slew than global route (so-1: 383 ps against 320); the
#   slew margin is 30% since so-3, which read 331.5 ps at FF on a net
#   that global route had passed, and the slew repair runs again last;
# - setup and hold margins of 10 ps, since extraction moved the worst
#   setup slack from -14.5 to -75.0 ps and hold from -7.1 to -12.0 ps;
# - a hold cap of 5% of the instances: at 3% the trial (grt-14) stopped at
#   -16.5 ps, and after its route the ECO's swaps could not close the
#   last -8.2 ps on regfile and scan inputs (eco-6). Hold buffers stood at
#   5.61% of the cell area on drt-11 (limit 8).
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
  # each corner on its own: without -scenes the report reads the slow one
  # only, and so-3's 25 slew misses were all at FF
  set handle [open $::env(REPORTS_DIR)/5_1_grt_repair_$tag.drv w]
  foreach scene [get_scenes] {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 -scenes $scene
    set text [sta::redirect_string_end]
    puts $handle "corner $scene\n$text"
    puts "GRT-REPAIR $tag $scene slew/capacitance/fanout violators [regexp -all {VIOLATED} $text]"
  }
  close $handle
}

grt_repair_status start

global_route -start_incremental
# insert_buffer stops with a floating-point exception inside the detailed
# placer's legality check while the placer has not run in the session, and
# cells made by odb leave the estimator's parasitics inconsistent (EST-0104
# at the next repair_design); so the placer runs once first
detailed_placement

# scan_clk: one clock buffer between the port and the root muxes
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net scan_clk \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_port_net

# rst_core_n: a delay cell in front of the first synchronizer stage
set reset_d [get_pins {u_core_reset_sync/stages\[0\]$_DFF_P_/D}]
if {[llength $reset_d] != 1} { error "rst_core_n synchronizer input not found" }
puts "GRT-REPAIR reset path before:"
report_checks -path_delay max -to $reset_d -digits 1
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $reset_d \
  -buffer_name rst_core_hold_1 -net_name rst_core_hold_net_1
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "GRT-REPAIR reset path after:"
report_checks -path_delay max -to $reset_d -digits 1

# No fanout bound: one of 64 (grt-16a) buffered 107 nets and left 2,046
# pins at up to 415 ps of slew and setup at -156.7 ps against -92.3 ps
global_route -start_incremental
repair_design -verbose -slew_margin 30 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_repair_status design

global_route -start_incremental
repair_timing -setup -phases LEGACY -repair_tns 5 -setup_margin 10 -max_iterations 60 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_repair_status setup

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
set before_hold [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental
set_dont_use $delay_cells
puts "GRT-REPAIR hold buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before_hold}]"
estimate_parasitics -global_routing
grt_repair_status hold

# Setup and hold repair add and resize cells after the slew repair, and
# their delay cells drive weakly, so the slew and capacitance repair runs
# once more at the end
global_route -start_incremental
repair_design -verbose -slew_margin 30 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_repair_status final


report_checks -path_delay max -fields {fanout cap slew} -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
