# ============================================================================
# clock_wire_rc.tcl : clock wire estimate against extraction
# ============================================================================

# Usage: CHECK_ODB=routed.odb CHECK_SPEF=SS.spef [CLOCK_RC="r c"] \
#        openroad -exit scripts/clock_wire_rc.tcl
# Prints, for the clk_core tree, wire capacitance and latest and earliest
# register clock arrival under the tree stage's estimate (set_wire_rc -clock
# -layer M5, or the CLOCK_RC pair in ohm/um and fF/um) and under the SPEF.

source $::env(WEFT_ROOT)/scripts/own_check_lib.tcl
set ::env(CHECK_WORK) [file dirname $::env(CHECK_ODB)]

# Estimate or SPEF
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  load_slow_timing $::env(CHECK_ODB) $::env(WEFT_ROOT)/constraints/func.sdc $spef
  set label "SPEF [file tail $spef]"
} else {
  set kit $::env(FLOW_HOME)/platforms/asap7
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
  }
  read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
  read_db $::env(CHECK_ODB)
  read_sdc $::env(WEFT_ROOT)/constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $kit/setRC.tcl
  if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
    lassign $::env(CLOCK_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    set label "estimate R $resistance C $capacitance"
  } else {
    set_wire_rc -clock -layer M5
    set label "estimate M5"
  }
  if {[info exists ::env(CHECK_GRT)] && $::env(CHECK_GRT)} {
    estimate_parasitics -global_routing
    set label "global route"
  } else {
    estimate_parasitics -placement
  }
}

# Clock nets and sinks
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set sinks [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"]
set corner [sta::cmd_scene]

# Sum and spread
set total 0.0
foreach name $clock_nets {
  set net [get_nets $name]
  if {$net ne ""} {
    set total [expr {$total + 1e15 * [$net wire_capacitance $corner max]}]
  }
}
set latest 0.0
set earliest 1e9
foreach pin $sinks {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} {
    continue
  }
  set latest   [expr {max($latest, $time)}]
  set earliest [expr {min($earliest, $time)}]
}
puts [format "CLOCK-RC %-36s %5d nets  wire %8.1f fF  sinks %5d  latest %7.1f ps  earliest %7.1f ps  spread %6.1f ps" \
  $label [llength $clock_nets] $total [llength $sinks] $latest $earliest [expr {$latest - $earliest}]]

# Per-net and per-pin figures for comparison
if {[info exists ::env(CHECK_DUMP)]} {
  set out [open $::env(CHECK_DUMP) w]
  foreach name $clock_nets {
    set net [get_nets $name]
    if {$net ne ""} {
      set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
      set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
      puts $out [format "net %s %.2f %d %s" $name [expr {1e15 * [$net wire_capacitance $corner max]}] $fanout \
        [expr {$driver eq "" ? "-" : [get_full_name $driver]}]]
    }
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set time [get_property $pin arrival_max_rise]
    puts $out "pin [get_full_name $pin] $time"
  }
  foreach pin [get_pins -hierarchical */u_icg/CLK] {
    puts $out "gate [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
  close $out
}
