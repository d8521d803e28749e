# ============================================================================
# check_clock.tcl : clk_core skew, scheduled offsets and insertion delay
# ============================================================================

# A sink is a register or regfile clock pin reached by clk_core, and its
# arrival is the late rising latency at SS with the SDC's derates. The
# schedule's offsets are taken out of each sink's arrival before the skew is
# taken. A pin's measured offset is its arrival less the mean arrival of the
# sinks without an offset, and every pin of a row must lie within the
# tolerance of the row's scheduled offset.

source [file join [file dirname [info script]] own_check_lib.tcl]

set skew_limit       80.0
set offset_limit     100.0
set offset_tolerance 10.0
set insertion_limit  350.0

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

# The schedule is the reStructuredText simple table whose header holds a
# "Clock pins" column and an "Offset (ps)" column. A row gives one offset
# with one or more pin patterns (* and ? only), and a row with an empty
# first column continues the pins of the row above.
proc read_schedule {file_name} {
  set handle [open $file_name]
  set lines [split [read $handle] \n]
  close $handle

  set rulers {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^=+( +=+)+\s*$} [lindex $lines $index]]} {
      lappend rulers $index
    }
  }

  foreach top [lrange $rulers 0 end-2] middle [lrange $rulers 1 end-1] bottom [lrange $rulers 2 end] {
    set spans {}
    set ruler [lindex $lines $top]
    set start 0
    while {[regexp -start $start -indices {=+} $ruler span]} {
      lappend spans $span
      set start [expr {[lindex $span 1] + 1}]
    }
    lset spans end 1 end

    set titles [lrepeat [llength $spans] {}]
    for {set index [expr {$top + 1}]} {$index < $middle} {incr index} {
      set column 0
      foreach span $spans {
        set title [string trim [string range [lindex $lines $index] {*}$span]]
        lset titles $column [string trim "[lindex $titles $column] $title"]
        incr column
      }
    }
    set pins_column   [lsearch -nocase -glob $titles "clock pins*"]
    set offset_column [lsearch -nocase -glob $titles "offset (ps)*"]
    if {$pins_column < 0 || $offset_column < 0} {
      continue
    }

    set rows {}
    for {set index [expr {$middle + 1}]} {$index < $bottom} {incr index} {
      set line [lindex $lines $index]
      if {[string trim $line] eq ""} {
        continue
      }
      set name   [string trim [string range $line {*}[lindex $spans 0]]]
      set pins   [string map {` ""} [string trim [string range $line {*}[lindex $spans $pins_column]]]]
      set offset [string trim [string range $line {*}[lindex $spans $offset_column]]]
      if {$name eq "" && $offset eq "" && [llength $rows]} {
        lset rows end 1 [concat [lindex $rows end 1] $pins]
        continue
      }
      if {$name eq "" || ![llength $pins] || ![string is double -strict $offset]} {
        error "$file_name line [expr {$index + 1}] is no schedule row: [string trim $line]"
      }
      lappend rows [list $name $pins $offset]
    }
    return $rows
  }
  error "$file_name has no table with Clock pins and Offset (ps) columns"
}

set schedule [read_schedule $::env(CHECK_SCHEDULE)]

# ----------------------------------------------------------------------------
# Sinks and arrivals
# ----------------------------------------------------------------------------

set parasitics [load_slow_timing $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)]

# Clock gates latch their enable on the clock, so their clock pins are left out
proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# The regfiles' read clocks are also register clocks to the timer, so each
# pin is kept once, by name
set arrival [dict create]
set register_count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![drives_clock [$pin instance]]} {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    incr register_count
  }
}
set macro_count 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
    if {[get_property $pin is_clock] && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      incr macro_count
      if {[dict exists $arrival [get_full_name $pin]]} {
        incr register_count -1
      }
      dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
}
if {!$register_count} {
  error "clk_core reaches no register"
}

# ----------------------------------------------------------------------------
# Offset groups
# ----------------------------------------------------------------------------

set member [dict create]
set problems {}
set names [lmap row $schedule {lindex $row 0}]
if {[llength [lsort -unique $names]] != [llength $names]} {
  lappend problems "an offset name repeats in [join $names {, }]"
}
foreach row $schedule {
  lassign $row name patterns offset
  set patterns [lmap pattern $patterns {string map {\[ \\\[ \] \\\]} $pattern}]
  set count 0
  dict for {pin time} $arrival {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        if {[dict exists $member $pin]} {
          lappend problems "$pin in both [dict get $member $pin] and $name"
        }
        dict set member $pin $name
        incr count
        break
      }
    }
  }
  if {!$count} {
    lappend problems "$name matches no clk_core sink"
  }
}

set balanced {}
dict for {pin time} $arrival {
  if {![dict exists $member $pin]} {
    lappend balanced $time
  }
}
if {![llength $balanced]} {
  error "every clk_core sink carries an offset"
}
set reference [expr {[tcl::mathop::+ {*}$balanced] / [llength $balanced]}]

# ----------------------------------------------------------------------------
# Skew outside the offsets
# ----------------------------------------------------------------------------

set scheduled [dict create]
foreach row $schedule {
  dict set scheduled [lindex $row 0] [lindex $row 2]
}

set residual_min  1e9
set residual_max -1e9
dict for {pin time} $arrival {
  set shift [expr {[dict exists $member $pin] ? [dict get $scheduled [dict get $member $pin]] : 0.0}]
  set residual [expr {$time - $shift}]
  if {$residual < $residual_min} {
    set residual_min $residual
    set early_pin $pin
  }
  if {$residual > $residual_max} {
    set residual_max $residual
    set late_pin $pin
  }
}
set skew [expr {$residual_max - $residual_min}]
set balanced_skew [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
result clock_skew [expr {$skew <= $skew_limit}] \
  [format "%.1f ps outside the scheduled offsets (limit %.0f), %.1f ps among the %d sinks without one, earliest %s, latest %s, %s" \
    $skew $skew_limit $balanced_skew [llength $balanced] $early_pin $late_pin $parasitics]

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------

set figures {}
foreach row $schedule {
  lassign $row name patterns offset
  if {abs($offset) > $offset_limit} {
    lappend problems [format "%s scheduled at %+.1f ps" $name $offset]
  }
  set measured {}
  dict for {pin group} $member {
    if {$group ne $name} {
      continue
    }
    set pin_offset [expr {[dict get $arrival $pin] - $reference}]
    lappend measured $pin_offset
    if {abs($pin_offset - $offset) > $offset_tolerance || abs($pin_offset) > $offset_limit} {
      lappend problems [format "%s at %+.1f ps against %+.1f" $pin $pin_offset $offset]
    }
  }
  if {![llength $measured]} {
    continue
  }
  lappend figures [format "%s %+.1f to %+.1f ps for %+.1f over %d pins" $name \
    [tcl::mathfunc::min {*}$measured] [tcl::mathfunc::max {*}$measured] $offset [llength $measured]]
}
result clock_offsets [expr {![llength $problems]}] \
  [format "%d scheduled (within %.0f ps of the schedule, at most %.0f ps each) %s%s" \
    [llength $schedule] $offset_tolerance $offset_limit [join $figures {, }] \
    [expr {[llength $problems] ? ", [llength $problems] problems: [join [lrange $problems 0 4] {, }]" : ""}]]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

set insertion -1e9
dict for {pin time} $arrival {
  if {$time > $insertion} {
    set insertion $time
    set deepest $pin
  }
}
result clock_insertion [expr {$insertion <= $insertion_limit}] \
  [format "%.1f ps at %s (limit %.0f), %d register and %d regfile clock pins" \
    $insertion $deepest $insertion_limit $register_count $macro_count]

finish
