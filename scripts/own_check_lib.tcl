# ============================================================================
# own_check_lib.tcl : shared steps of the own layout checks
# ============================================================================

set check_failed 0

proc result {key ok figure} {
  if {$ok} {
    puts "PASS $key  $figure"
  } else {
    puts "FAIL $key  $figure"
    set ::check_failed 1
  }
}

proc finish {} {
  exit [expr {$::check_failed ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Slow corner timing on a database
# ----------------------------------------------------------------------------

# Loads the SS views alone, so that no other corner mixes into a latency.
# Parasitics come from the SPEF when one is named, from extraction when the
# database is routed, and from the placement estimate otherwise.
proc load_slow_timing {odb_file sdc_file spef_file} {
  set kit $::env(FLOW_HOME)/platforms/asap7
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set views [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
      if {[llength $views] != 1} {
        error "expected one SS view of $group $vt, found [llength $views]"
      }
      read_liberty [lindex $views 0]
    }
  }
  read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib

  read_db $odb_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef_file ne ""} {
    read_spef $spef_file
    set source "SPEF [file tail $spef_file]"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    set extracted [file join $::env(CHECK_WORK) extracted.spef]
    write_spef $extracted
    read_spef $extracted
    set source "extracted routes"
  } else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate"
  }

  sta::find_timing_cmd 1
  if {[get_property [get_clocks clk_core] period] != 1000.0} {
    error "clk_core period is not 1000 ps in this session"
  }
  return $source
}

proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
