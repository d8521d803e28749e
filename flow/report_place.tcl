# ============================================================================
# report_place.tcl : timing and area of the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing by clock
# ----------------------------------------------------------------------------

foreach clock {clk_core clk_d2d scan_clk} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0 -path_group $clock] {
    set slack [$end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  puts [format "setup %-9s wns %8.1f ps  tns %10.1f ps  failing %d" $clock \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
}

# ----------------------------------------------------------------------------
# Failing clk_core endpoints by unit
# ----------------------------------------------------------------------------

proc unit_of {pin} {
  set unit top
  regexp {^([^/]+)/} [get_full_name $pin] -> unit
  if {[get_full_name $pin] eq $unit || ![string match */* [get_full_name $pin]]} {
    set unit port
  }
  return $unit
}

set routes [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0 -path_group clk_core] {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  dict incr routes $key
  if {![dict exists $routes $key,worst] || [get_property $end slack] < [dict get $routes $key,worst]} {
    dict set routes $key,worst [get_property $end slack]
  }
}
foreach key [dict keys $routes] {
  if {![string match *,worst $key]} {
    puts [format "failing %-36s %6d  worst %7.1f ps" $key [dict get $routes $key] \
      [dict get $routes $key,worst]]
  }
}

report_worst_slack -max
report_worst_slack -min
report_tns

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_checks -path_delay max -path_group clk_core -through [get_pins */u_macro/rdata_out*] \
  -format full_clock_expanded -fields {fanout} -digits 1

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

report_design_area
