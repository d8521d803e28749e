# ============================================================================
# eco.tcl : net names, the nets that detailed routing left with violations,
#           and the upper supply straps
# ============================================================================

# The tree stage (flow/cts.tcl) gives each trunk and tap net the name of the
# buffer that drives it (clock_trunk_sw, clock_tap_sw and so on). In the
# final netlist a wire and a cell then share a name, which Yosys refuses
# (first full sign-off attempt on drt-11: rtl, structure, crossings, equiv,
# power and ir stopped on it). Every net whose name is also an instance's
# takes the suffix _net here; the stage stops if that name is taken too.

# Detailed routing of grt-11 (drt-11) ended after 20 iterations with six
# 'Rect Only' markers on M5, all on the trunk net clock_trunk_sw, whose
# non-default rule (double width and spacing, flow/cts.tcl) leaves
# non-rectangular shapes at two of its bends. This stage reads the nets
# named in the router's last report, takes the non-default rule off each
# of them, destroys their wires, routes them again globally in an
# incremental route, and runs detailed routing once more on the block.
# With a report that names no net, or with ECO_REROUTE = 0, only the names
# are changed. The flow sets ECO_REROUTE = 0 for now: detailed routing
# after the wires were destroyed assigned tracks to all 1.5 million wires
# again, as a full route does (trial on drt-11, stopped in its first
# iteration at 20 GB), and a full route takes
# over an hour and 45 GB here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_thread_count $::env(ECO_THREADS)

set block  [ord::get_db_block]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 920 "no detailed-route report $report"
}
set handle [open $report]
set names [dict create]
foreach line [split [read $handle] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    dict set names $name 1
  }
}
close $handle
puts "ECO [dict size $names] nets named in the detailed-route report"

set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 922 "net $name of the report is not in the database"
  }
  lappend nets $net
}

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 924 "net ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
puts "ECO renamed $renamed nets that shared a name with an instance"

foreach net $nets {
  puts "ECO violations on net [$net getName]"
}
if {[llength $nets] && !$::env(ECO_REROUTE)} {
  puts "ECO reroute not run (ECO_REROUTE = 0): [llength $nets] nets keep their violations"
}
if {[llength $nets] && $::env(ECO_REROUTE)} {
  global_route -start_incremental
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    puts "ECO net [$net getName] rule [expr {$rule eq {NULL} ? {none} : [$rule getName]}]"
    if {$rule ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter 10 -verbose 1
}

if {![design_is_routed]} {
  utl::error FLW 923 "the block has unrouted nets after the ECO"
}
# A second M9 and M8 strap beside each one of the core grid, for the drop
# (flow/pdn_upper.tcl); no signal wire is touched
source $::env(WEFT_ROOT)/flow/pdn_upper.tcl

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
