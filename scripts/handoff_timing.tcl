# ============================================================================
# handoff_timing.tcl : read-back of the timing views in OpenSTA
# ============================================================================

set view    $::env(CHECK_VIEW)
set corner  $::env(CHECK_CORNER)
set folder  $::env(CHECK_DIR)
set netlist $folder/weft_rco.v

source $::env(CHECK_ROOT)/flow/handoff_views.tcl
source $::env(CHECK_ROOT)/scripts/handoff_check_lib.tcl

proc read_block {spef} {
  read_corner_views $::corner
  read_verilog $::netlist
  link_design weft_rco
  if {$spef ne ""} {
    read_spef $spef
  }
}

proc captured {command} {
  sta::redirect_string_begin
  catch {uplevel 1 $command}
  return [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Port paths named in the comparison
# ----------------------------------------------------------------------------

set compared_inputs  {seg0_out_beat_ready seg2_in_hdr_valid seg3_ack_valid d2d_rx_valid d2d_tx_ready}
set compared_outputs {seg1_in_hdr_ready seg0_out_hdr_valid seg3_cpl_rel_valid d2d_tx_valid d2d_rx_ready}
set d2d_ports        {d2d_rx_valid d2d_tx_ready d2d_tx_valid d2d_rx_ready}

# The same boundary on the block and on its model: ideal clocks at the
# ports, no input slew, the budgets' 4 fF load and func mode. Derates and
# uncertainty stay out, because the model already holds the derated delays.
proc compare_constraints {propagated} {
  create_clock -name clk_core -period 1000.0 [get_ports clk_core]
  create_clock -name clk_d2d  -period 888.9  [get_ports clk_d2d]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_load 4.0 [all_outputs]
  foreach port [concat $::compared_inputs $::compared_outputs] {
    set clock [expr {$port in $::d2d_ports ? "clk_d2d" : "clk_core"}]
    if {$port in $::compared_inputs} {
      set_input_delay 0.0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0.0 -clock $clock [get_ports $port]
    }
  }
}

# At an input the slack of its setup and hold check, at an output its late
# and early clock-to-output, from the clock edge at the clock port
proc report_figures {} {
  foreach port $::compared_inputs {
    set object [get_ports $port]
    puts [format "FIGURE %s setup %.2f" $port [get_property $object slack_max]]
    puts [format "FIGURE %s hold %.2f" $port [get_property $object slack_min]]
  }
  foreach port $::compared_outputs {
    set object [get_ports $port]
    set clock  [expr {$port in $::d2d_ports ? "clk_d2d" : "clk_core"}]
    set period [get_property [get_clocks $clock] period]
    puts [format "FIGURE %s late %.2f" $port [expr {$period - [get_property $object slack_max]}]]
    puts [format "FIGURE %s early %.2f" $port [get_property $object slack_min]]
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch $view {
  netlist {
    read_block ""
    set instances [llength [get_cells *]]
    set regfiles  [llength [get_cells -filter "ref_name =~ fakeregfile_*" *]]
    set ports     [llength [get_ports *]]
    set expected  [llength [netlist_ports $netlist]]
    result [expr {$regfiles == 12 && $ports == $expected && $instances > 0}] \
      "linked: $instances instances, $regfiles regfiles, $ports of $expected declared ports"
  }

  spef {
    read_block $folder/weft_rco_[string tolower $corner].spef
    set report [captured {report_parasitic_annotation -report_unannotated}]
    set loaded {}
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } else {
        lappend loaded $name
        continue
      }
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads] > 0} {
        lappend loaded $name
      }
    }
    regexp {Found (\d+) unannotated} $report -> unannotated
    regexp {Found (\d+) partially} $report -> partial
    set detail "$unannotated drivers without parasitics, [llength $loaded] of them with a load, $partial partly annotated"
    if {[llength $loaded] > 0} {
      append detail ", for example [lrange $loaded 0 3]"
    }
    result [expr {[llength $loaded] == 0 && $partial == 0}] $detail
  }

  sdc {
    set mode $::env(CHECK_MODE)
    set file $folder/weft_rco_$mode.sdc
    set text [read [set handle [open $file]]]
    close $handle
    set helpers [regexp -all -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]

    read_block $folder/weft_rco_[string tolower $corner].spef
    read_sdc $file
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks "[get_name $clock] [format %.1f [get_property $clock period]] ps"
    }
    set figures [captured {
      report_worst_slack -max -digits 2
      report_worst_slack -min -digits 2
      report_tns -digits 2
    }]
    puts $figures

    # The session that wrote the SDC timed the source SDC on the database
    set source_log [open $folder/work/sdc_$mode.log]
    set expected {}
    foreach line [split [read $source_log] "\n"] {
      if {[regexp {^(worst slack (max|min)|tns (max )?)\s*(-?[\d.]+)} $line]} {
        lappend expected [string trim $line]
      }
    }
    close $source_log
    set found {}
    foreach line [split $figures "\n"] {
      if {[string trim $line] ne ""} {
        lappend found [string trim $line]
      }
    }
    result [expr {$helpers == 0 && [llength $expected] == 3 && $found eq $expected}] \
      "clocks [join [lsort $clocks] {, }]; [join $found {, }] against the source SDC's [join $expected {, }]; $helpers helper lines"
  }

  liberty {
    set file $folder/weft_rco_[string tolower $corner].lib
    read_liberty $file
    set cell [lindex [get_lib_cells -quiet */weft_rco] 0]
    if {$cell eq ""} {
      result 0 "no cell weft_rco in [file tail $file]"
    } else {
      set pins {}
      foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {![regexp {^(VDD|VSS)$} $name]} {
          lappend pins $name
        }
      }
      set ports   [netlist_ports $::netlist]
      set missing {}
      foreach port $ports {
        if {$port ni $pins} {
          lappend missing $port
        }
      }
      set detail "cell weft_rco with [expr {[llength $ports] - [llength $missing]}] of [llength $ports] netlist ports"
      if {[llength $missing] > 0} {
        append detail ", missing [lrange $missing 0 3]"
      }
      result [expr {[llength $missing] == 0}] $detail
    }
  }

  block {
    read_block $folder/weft_rco_[string tolower $corner].spef
    compare_constraints 1
    report_figures
    result 1 "block timed at $corner"
  }

  model {
    read_liberty $folder/weft_rco_[string tolower $corner].lib
    set wrapper $::env(CHECK_WORK)/model_top.v
    set file [open $wrapper w]
    set connections {}
    set declarations {}
    set handle [open $netlist]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> way range name]} {
        lappend declarations "  $way $range$name;"
        lappend connections ".$name\($name\)"
      } elseif {[regexp {^\s*wire\s} $line]} {
        break
      }
    }
    close $handle
    puts $file "module model_top ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  weft_rco block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_top
    compare_constraints 1
    report_figures
    result 1 "model timed at $corner"
  }
}
