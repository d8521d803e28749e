# ============================================================================
# eco_vt.tcl : timing repair by threshold-voltage swaps
# ============================================================================

# The kit's three flavours of a cell share one layout above the implant
# layers, so a swap needs no new placement or routing. Setup paths get
# faster flavours, hold paths slower ones, each undone where it breaks the
# other check. Each pass reads its paths' cells before the first swap,
# because a swap rebuilds the timing graph's edges under the paths (the
# timer stopped in a vector's range check on drt-13). Timing is invalidated before each figure is read, because
# the worst slack kept by the timer read -625.7 ps after one pass of swaps
# whose paths all read -1.0 ps (trial on drt-13).

set vt_order {R L SL}

proc vt_flavour {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name match stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

proc vt_usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The next flavour in a direction (+1 faster, -1 slower) with the same
# width, or an empty string. The don't-use list bars whole families from
# insertion (SDF*, *xp*), so a family that is placed already may still
# change its flavour: the scan flops launching so-4's last hold misses at
# FF (-2.0 ps, Q to SI) had no slower flavour while SDF* barred them.
proc vt_next {inst step} {
  set master [$inst getMaster]
  set parts  [vt_flavour [$master getName]]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts stem flavour
  set index [expr {[lsearch $::vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set name "$stem[lindex $::vt_order $index]"
  set next [[ord::get_db] findMaster $name]
  set barred [expr {![vt_usable $name] && [vt_usable [$master getName]]}]
  if {$next eq "NULL" || $barred || [$next getWidth] != [$master getWidth]
      || ![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $next
}

# Cells of the clock muxes sit on test-mode data paths too, and a swap
# there moves the clock (hold passes on drt-13 worsened from -8.2 to -14.5
# ps before they were left out)
proc vt_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Standard cells on a path's data pins
proc vt_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [vt_drives_clock $inst]} {
      continue
    }
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc vt_output_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$iterm getName]] slack_$kind]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc vt_slvt_share {} {
  set total 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Every cell on a failing path moves one flavour faster a pass; a swap that
# leaves its output under the hold floor is undone
proc vt_repair_setup {passes hold_floor slvt_limit} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $ends]} {
      break
    }
    set paths {}
    foreach path_end $ends {
      lappend paths [vt_path_insts $path_end]
    }
    set swapped {}
    set seen [dict create]
    set slvt_full [expr {[vt_slvt_share] >= $slvt_limit}]
    foreach insts $paths {
      foreach inst $insts {
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set next [vt_next $inst 1]
        if {$next eq "" || ($slvt_full && [string match *_SL [$next getName]])} {
          continue
        }
        lappend swapped $inst [$inst getMaster]
        $inst swapMaster $next
      }
    }
    set undone 0
    foreach {inst master} $swapped {
      if {[vt_output_slack $inst min] < $hold_floor} {
        $inst swapMaster $master
        incr undone
      }
    }
    set count [expr {[llength $swapped] / 2 - $undone}]
    incr total $count
    sta::delays_invalid
    puts [format "ECO-VT setup pass %d: %d failing endpoints, %d cells faster, %d undone for hold, worst %.1f ps" \
      $pass [llength $ends] $count $undone [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {!$count} {
      break
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# On each hold path under the margin the cell with the most setup slack
# moves one flavour slower a pass, all chosen on one timing before any
# swap; a swap that leaves its output without setup slack is undone. The
# margin covers the difference between this extraction and sign-off's,
# which read 0.5 to 1.3 ps less hold slack on the same paths (eco-10)
proc vt_repair_hold {passes setup_floor hold_margin} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {![llength $ends]} {
      break
    }
    set paths {}
    foreach path_end $ends {
      lappend paths [vt_path_insts $path_end]
    }
    set chosen [dict create]
    foreach insts $paths {
      set best ""
      set best_slack $setup_floor
      foreach inst $insts {
        if {[dict exists $chosen $inst] || [vt_next $inst -1] eq ""} {
          continue
        }
        set slack [vt_output_slack $inst max]
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set chosen $best 1
      }
    }
    set swapped {}
    foreach inst [dict keys $chosen] {
      lappend swapped $inst [$inst getMaster]
      $inst swapMaster [vt_next $inst -1]
    }
    set undone 0
    foreach {inst master} $swapped {
      if {[vt_output_slack $inst max] < 0.0} {
        $inst swapMaster $master
        incr undone
      }
    }
    set count [expr {[llength $swapped] / 2 - $undone}]
    incr total $count
    sta::delays_invalid
    puts [format "ECO-VT hold pass %d: %d endpoints under the margin, %d cells slower, %d undone for setup, worst %.1f ps" \
      $pass [llength $ends] $count $undone [expr {1e12 * [sta::worst_slack_cmd min]}]]
    if {!$count} {
      break
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# The driver of each net with a slew or capacitance miss, at either corner,
# moves one flavour faster a pass, which raises its drive at the same
# width; a swap that leaves its output under the hold floor is undone.
# Sign-off run so-3 read 25 pins at FF up to 331.5 ps (one BUFx10 net of
# 91 sinks in the switch) and 2 at SS at 320.2 ps (BUFx5 nets of ingress
# 0), which the global-route repair had passed.
proc vt_slew_drivers {} {
  set drivers [dict create]
  set unread 0
  # Without -scenes the report reads the first scene only (trial on
  # eco-8's database: 2 pins at the slow corner, none of the 25 at the
  # fast one)
  set text ""
  foreach scene [get_scenes] {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes $scene
    append text [sta::redirect_string_end] \n
  }
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line match name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      incr unread
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      incr unread
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[$inst getMaster] isBlock] || [vt_drives_clock $inst]} {
        continue
      }
      dict set drivers $inst 1
    }
  }
  if {$unread} {
    utl::error FLW 932 "$unread slew or capacitance violators of the report not found in the design"
  }
  return [dict keys $drivers]
}

proc vt_repair_slew {passes hold_floor} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::delays_invalid
    set drivers [vt_slew_drivers]
    if {![llength $drivers]} {
      break
    }
    set swapped {}
    foreach inst $drivers {
      set next [vt_next $inst 1]
      if {$next eq ""} {
        continue
      }
      lappend swapped $inst [$inst getMaster]
      $inst swapMaster $next
    }
    set undone 0
    foreach {inst master} $swapped {
      if {[vt_output_slack $inst min] < $hold_floor} {
        $inst swapMaster $master
        incr undone
      }
    }
    set count [expr {[llength $swapped] / 2 - $undone}]
    incr total $count
    sta::delays_invalid
    puts [format "ECO-VT slew pass %d: %d drivers with a slew or capacitance miss, %d cells faster, %d undone for hold, %d drivers left" \
      $pass [llength $drivers] $count $undone [llength [vt_slew_drivers]]]
    if {!$count} {
      break
    }
  }
  return $total
}
