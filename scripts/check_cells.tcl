# ============================================================================
# check_cells.tcl : hold buffer area share and SLVT instance share
# ============================================================================

# Standard cells are every instance but the regfiles and the physical-only
# cells (taps, fill, decap). A hold buffer is a cell that the resizer's hold
# repair named hold<N>, or any instance of the kit's hold buffer cells
# (HB1xp67 to HB4xp67), which the flow releases for hold repair alone.

source [file join [file dirname [info script]] own_check_lib.tcl]

set hold_limit 0.08
set slvt_limit 0.35

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set cells       0
set area        0.0
set hold_cells  0
set hold_area   0.0
set slvt_cells  0
set named_hold  0
set unknown     {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
      || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {$flavour eq "SL"} {
    incr slvt_cells
  }
  set by_name [regexp {^hold[0-9]+$} [$instance getName]]
  if {$by_name || [regexp {^HB[1-4]xp67_} $name]} {
    incr hold_cells
    incr named_hold $by_name
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set unknown [lsort -unique $unknown]
set unknown_text [expr {[llength $unknown] ? ", cells of no kit flavour [lrange $unknown 0 4]" : ""}]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

set hold_share [expr {$cells ? $hold_area / $area : 1.0}]
result hold_buffer_share [expr {$cells && $hold_share < $hold_limit && ![llength $unknown]}] \
  [format "%.2f%% of standard-cell area (limit under %.0f%%), %d hold buffers (%d named hold) of %.1f um2 in %.1f um2%s" \
    [expr {100 * $hold_share}] [expr {100 * $hold_limit}] $hold_cells $named_hold \
    [expr {$hold_area / $um2}] [expr {$area / $um2}] $unknown_text]

set slvt_share [expr {$cells ? double($slvt_cells) / $cells : 1.0}]
result slvt_share [expr {$cells && $slvt_share <= $slvt_limit && ![llength $unknown]}] \
  [format "%.2f%% of standard-cell instances (limit %.0f%%), %d SLVT of %d%s" \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}] $slvt_cells $cells $unknown_text]

finish
