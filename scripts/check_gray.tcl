# ============================================================================
# check_gray.tcl : Gray pointer skew and delay between the clocks
# ============================================================================

# A bit's delay is its late arrival at the synchronizer's first-stage D,
# launch clock latency included, less the early arrival of the capturing
# clock at that flop, at SS with the SDC's derates. Skew is the spread of
# these delays over the bits of one pointer.

source [file join [file dirname [info script]] own_check_lib.tcl]

set skew_limit     150.0
set expected_buses 4

set parasitics [load_slow_timing $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pointer bits
# ----------------------------------------------------------------------------

# Database names escape bus brackets, timing names do not
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc pin_of {instance port} {
  return [get_pins -of_objects [get_cells [$instance getName]] -filter "name == $port"]
}

proc clock_names {pin} {
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Walks from an input back through buffers and inverters to the register
# that drives it, and returns {} when other logic lies between
proc launcher {iterm} {
  for {set hops 0} {$hops < 32} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[dict exists $::registers [plain [$driver getName]]]} {
      return $driver
    }
    set cell [get_lib_cells */[[$driver getMaster] getName]]
    if {![llength $cell] || !([[lindex $cell 0] is_buffer] || [[lindex $cell 0] is_inverter])} {
      return {}
    }
    set iterm {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set iterm $other
      }
    }
    if {$iterm eq ""} {
      return {}
    }
  }
  return {}
}

set buses [dict create]
set problems {}
foreach instance [$block getInsts] {
  set name [plain [$instance getName]]
  if {![string match u_d2d_port/*first_stage* $name] || ![dict exists $registers $name]} {
    continue
  }
  set data [$instance findITerm D]
  if {$data eq "NULL"} {
    lappend problems "$name has no D pin"
    continue
  }
  set source [launcher $data]
  if {$source eq ""} {
    lappend problems "$name/D is not driven through buffers from a register"
    continue
  }
  set source_name [plain [$source getName]]
  if {![regexp {^(.*_gray)\[(\d+)\]} $source_name -> bus bit]} {
    continue
  }

  set capture_clocks [clock_names [pin_of $instance CLK]]
  set launch_clocks  [clock_names [pin_of $source CLK]]
  if {[llength $capture_clocks] != 1 || [llength $launch_clocks] != 1 || $capture_clocks eq $launch_clocks} {
    lappend problems "$source_name ($launch_clocks) to $name ($capture_clocks) is no crossing between two clocks"
    continue
  }

  set arrival [late_arrival [pin_of $instance D]]
  set capture [get_property [pin_of $instance CLK] arrival_min_rise]
  set launch  [get_property [pin_of $source CLK] arrival_max_rise]
  set period  [get_property [get_clocks $capture_clocks] period]
  dict lappend buses $bus [list $bit [expr {$arrival - $capture}] [expr {$arrival - $launch}] $period $capture_clocks]
}

if {[dict size $buses] != $expected_buses} {
  lappend problems "[dict size $buses] Gray pointers into synchronizers, $expected_buses expected"
}
set problem_text [expr {[llength $problems] ? ", [join [lrange $problems 0 3] {, }]" : ""}]

# ----------------------------------------------------------------------------
# Bit to bit skew
# ----------------------------------------------------------------------------

set worst_skew -1.0
set skew_failed 0
set figures {}
dict for {bus bits} $buses {
  set delays [lmap bit $bits {lindex $bit 1}]
  set skew [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
  if {[llength $bits] < 2} {
    lappend problems "$bus has [llength $bits] bit"
  }
  if {$skew > $skew_limit} {
    set skew_failed 1
  }
  if {$skew > $worst_skew} {
    set worst_skew $skew
    set worst_bus  $bus
  }
  lappend figures [format "%s %.1f" [string map {u_d2d_port/ ""} $bus] $skew]
}
result gray_skew [expr {!$skew_failed && ![llength $problems] && [dict size $buses]}] \
  [format "worst %.1f ps on %s (limit %.0f), %s ps, %s%s" \
    $worst_skew [expr {[dict size $buses] ? $worst_bus : "none"}] $skew_limit [join $figures {, }] $parasitics $problem_text]

# ----------------------------------------------------------------------------
# Delay against the destination period
# ----------------------------------------------------------------------------

set worst_margin 1e9
set delay_failed 0
set longest_raw 0.0
dict for {bus bits} $buses {
  foreach bit $bits {
    lassign $bit index delay raw period clock
    set margin [expr {$period - $delay}]
    if {$margin <= 0.0} {
      set delay_failed 1
    }
    if {$margin < $worst_margin} {
      set worst_margin $margin
      set worst_text [format "%.1f ps on %s\[%d\] against %s's %.1f ps" $delay $bus $index $clock $period]
    }
    set longest_raw [expr {max($longest_raw, $raw)}]
  }
}
result gray_delay [expr {!$delay_failed && ![llength $problems] && [dict size $buses]}] \
  [format "%s, margin %.1f ps, longest from the launch clock pin %.1f ps%s" \
    [expr {[dict size $buses] ? $worst_text : "no pointer found"}] $worst_margin $longest_raw $problem_text]

finish
