# ============================================================================
# eco.tcl : net names, repair on extracted parasitics, route violations
# ============================================================================

# The tree stage (flow/cts.tcl) gives each trunk and tap net the name of the
# buffer that drives it (clock_trunk_sw, clock_tap_sw and so on). In the
# final netlist a wire and a cell then share a name, which Yosys refuses
# (first full sign-off attempt on drt-11: rtl, structure, crossings, equiv,
# power and ir stopped on it). Every net whose name is also an instance's
# takes the suffix _net here; the stage stops if that name is taken too.

# Detailed routing of grt-11 (drt-11) ended after 20 iterations with six
# 'Rect Only' markers on M5, all on the trunk net clock_trunk_sw, whose
# non-default rule (double spacing, flow/cts.tcl) leaves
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

source $::env(WEFT_ROOT)/flow/eco_names.tcl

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

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Global-route parasitics miss the detailed route's detours and coupling,
# so slew, setup and hold are repaired once more on the block's own
# extraction.
# The repair swaps threshold-voltage flavours only (flow/eco_vt.tcl), so
# that nothing is placed or routed again: a detailed route of the ECO on a
# routed block held 41.5 GB at a fifth of its first iteration (eco-2 on
# drt-13), more than the machine leaves beside it.
proc eco_report {label} {
  sta::delays_invalid
  # slew and capacitance misses at each corner: without -scenes the report
  # and the counters read the slow corner only
  set misses {}
  foreach scene [get_scenes] {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes $scene
    lappend misses $scene [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  puts [format "ECO-REPAIR %-8s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f slew/cap misses %s" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] $misses]
}

if {$::env(ECO_REPAIR)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef

  # The written SDC measures the shift-mode port inputs from the register
  # nearest the mean scan_clk arrival on the tree stage's estimate, and
  # sign-off from the one nearest the routed mean, where six of them read
  # up to 1.0 ps short at FF while this stage saw them pass (eco11-t). The
  # inputs get the routed reference as a second input delay, so the hold
  # pass sees the worse of the two.
  source /opt/signoff/sdc.tcl
  set shift_outside [at_mean_arrival scan_clk]
  set shift_inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni {scan_clk clk_core clk_d2d scan_en test_mode rst_core_n rst_d2d_n} && ![string match scan_in* $name]} {
      lappend shift_inputs $port
    }
  }
  set_input_delay {*}$shift_outside -max 3000.0 -add_delay $shift_inputs
  set_input_delay {*}$shift_outside -min 0.0    -add_delay $shift_inputs
  puts "ECO shift-mode inputs measured from [get_full_name [lindex $shift_outside end]]"
  eco_report extracted

  set cells_before [dict create]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  source $::env(WEFT_ROOT)/flow/eco_vt.tcl
  # Slew first, at both corners: on eco-8's database with so-3's
  # parasitics this took the 2 misses at SS away (two ingress drivers one
  # flavour faster) and left the 25 at FF at 24, 328.6 ps worst, since the
  # switch's BUFx10 was then in its fastest flavour already (trial ecoslew)
  set slew_faster [vt_repair_slew 4 2.0]
  eco_report slew
  set faster [vt_repair_setup 8 2.0 30.0]
  eco_report setup
  set slower [vt_repair_hold 8 5.0 3.0]
  eco_report hold
  puts [format "ECO-REPAIR %d cells faster for slew, %d for setup, %d slower, SLVT %.1f%% of the cells" \
    $slew_faster $faster $slower [vt_slvt_share]]

  set changed 0
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
        [list [$inst getLocation] [[$inst getMaster] getWidth]]} {
      incr changed
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend swaps $name [[$inst getMaster] getName]
    }
  }
  if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
    utl::error FLW 925 "the ECO moved, resized or added $changed cells"
  }
}

if {![design_is_routed]} {
  utl::error FLW 923 "the block has unrouted nets after the ECO"
}

# The extraction rewrites every wire in the database it reads, and drops the
# router's patch shapes on the way: eco-7 wrote a database without any of the
# 265,001 patches of drt-16, and sign-off's deck then found 39,446 vias on M1
# to M2 without their enclosure (V1.M2.EN.2, run so-3). With repair on, this
# session therefore writes only its list of swaps, and flow/eco_apply.tcl
# applies the list and the net names to the routed database as the router
# left it.
if {$::env(ECO_REPAIR)} {
  if {[llength $nets] && $::env(ECO_REROUTE)} {
    utl::error FLW 926 "ECO_REROUTE and ECO_REPAIR together would lose the new wires"
  }
  set handle [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
  foreach {name master} $swaps {
    puts $handle "$name $master"
  }
  close $handle
  puts "ECO [expr {[llength $swaps] / 2}] swaps written for flow/eco_apply.tcl"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
