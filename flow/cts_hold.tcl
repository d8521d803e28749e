# ============================================================================
# cts_hold.tcl : scan chain order, hold repair and legal tree stage
# ============================================================================

# The second step of the tree stage, on the database that flow/cts.tcl
# leaves after its setup repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts_setup.odb 3_place.sdc
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

if {![env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
  utl::error FLW 910 "HOLD_SLACK_MARGIN is not set"
}

# Port delays are referred to the mean register arrival of the built tree
set ::clock_tree_built 1
source $::env(WEFT_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]

proc slack_summary {delay scene} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

# ----------------------------------------------------------------------------
# Scan chains by leaf clock net
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set before_reorder [slack_summary min fast]
source $::env(WEFT_ROOT)/flow/scan_reorder.tcl
estimate_parasitics -placement
set before_hold [slack_summary min fast]
set setup_start [slack_summary max slow]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The kit's delay cells are released for hold repair only
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
set before_hold_insts [llength [$block getInsts]]
# Hold repair is capped too: in cts-3 it took the failing endpoints' total
# from -221.8 ns to -14.7 ns in 8,230 iterations (+2.2% area), then spent
# 11,000 more and 4.4% more area without gain, at a worst of -87.3 ps on
# one scan input, and was stopped. In cts-4 -max_iterations 8000 did not
# stop it (12,760 iterations seen). The cap is therefore on buffers: at 5%
# of the instances the resizer stops with RSZ-0060, which is caught, and
# what is left goes to the ECO stage and the open list.
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold_insts}]
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 912 "$unplaced instances are not placed"
}

source $::env(WEFT_ROOT)/flow/connect_supplies.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set setup [slack_summary max slow]
set hold  [slack_summary min fast]
puts [format "\nHold at FF    wns %7.1f ps  tns %10.1f ps  failing %d  before the scan chains' new order" \
  {*}$before_reorder]
puts [format "Hold at FF    wns %7.1f ps  tns %10.1f ps  failing %d  before hold repair" {*}$before_hold]
puts [format "Hold at FF    wns %7.1f ps  tns %10.1f ps  failing %d  after hold repair" {*}$hold]
puts [format "Setup at SS   wns %7.1f ps  tns %10.1f ps  failing %d  (before hold repair %.1f, %.1f, %d)" \
  {*}$setup {*}$setup_start]
puts "Hold buffers  $hold_buffers"
