# ============================================================================
# macros.tcl : regfile placement around the notch corner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Arm width of the L and the notch corner, in um
set arm      [expr {double([$die xMax] - [$die xMin]) / $dbu / 2}]
set corner_x [expr {double([$die xMin]) / $dbu + $arm}]
set corner_y [expr {double([$die yMin]) / $dbu + $arm}]

set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_y     [expr {double([$core yMin]) / $dbu}]

# Macro origins step by whole rows that are also whole M4 pitches, so that
# the west-edge pins lie on M4 tracks and the macro on the row grid
set m4_layer [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4_layer] getGridPatternY 0] m4_origin m4_count m4_step
set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
set common $row_dbu
set rest   $m4_step
while {$rest != 0} {
  lassign [list $rest [expr {$common % $rest}]] common rest
}
set y_step [expr {double($row_dbu / $common * $m4_step) / $dbu}]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Macro centres in arm widths from the die's lower left corner. Trackers
# sit in a row on each side of the notch corner. Hold queues 1 to 3 sit in
# their segment's slice between the pins and the centre. Hold queue 0 sits
# in the southeast quadrant below trackers 0 and 1, because a stack in its
# own slice stood between the switch and segment 1, where the macros' M2
# and M4 blockage left global route its only overflow (route record).
set plan {
  u_tracker0     0  1.204 0.768
  u_tracker1     0  1.453 0.768
  u_tracker2     0  0.796 1.232
  u_tracker3     0  0.548 1.232
  u_hold_queue0  0  1.204 0.298
  u_hold_queue0  1  1.453 0.298
  u_hold_queue1  0  1.747 0.298
  u_hold_queue1  1  1.747 0.638
  u_hold_queue2  0  0.257 0.702
  u_hold_queue2  1  0.496 0.702
  u_hold_queue3  0  0.257 1.691
  u_hold_queue3  1  0.496 1.691
}

# ----------------------------------------------------------------------------
# Macros by unit
# ----------------------------------------------------------------------------

# Regfiles of each unit, in name order
set by_unit [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![string match fakeregfile_* [$master getName]]} {
    continue
  }
  if {![regexp {^(u_tracker[0-3]|u_hold_queue[0-3])/} [$inst getName] -> unit]} {
    utl::error FLW 901 "regfile [$inst getName] lies in no tracker or hold queue"
  }
  dict lappend by_unit $unit [$inst getName]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins on the west edge in R0, on the east edge in MY: each faces the notch
# corner's column, where the logic that drives it is placed
set placed 0
foreach {unit index centre_x centre_y} $plan {
  if {![dict exists $by_unit $unit]} {
    utl::error FLW 902 "no regfile found in $unit"
  }
  set name   [lindex [lsort -dictionary [dict get $by_unit $unit]] $index]
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x      [expr {$centre_x * $arm - $width / 2}]
  set y      [expr {$centre_y * $arm - $height / 2}]
  set x      [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set y      [expr {$core_y + round(($y - $core_y) / $y_step) * $y_step}]
  set orient [expr {$centre_x * $arm < $corner_x ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}

set total 0
dict for {unit names} $by_unit {
  incr total [llength $names]
}
if {$placed != $total} {
  utl::error FLW 903 "placed $placed of $total regfiles"
}
