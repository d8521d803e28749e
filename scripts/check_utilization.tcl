# ============================================================================
# check_utilization.tcl : starting utilization of the L
# ============================================================================

# The starting utilization is the area of the synthesized standard cells and
# the regfiles over the L's core, which is the core box less its overlap with
# the notch (the northeast quarter of the die). It is taken on the floorplan
# database, before taps, placement repair, the clock tree and hold repair
# add cells, so a database that already holds taps is refused. The figure
# must round to 53%.

source [file join [file dirname [info script]] own_check_lib.tcl]

set plan 0.53
set band 0.005

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area of the L
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set corner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set notch_w [expr {max(0, [$core xMax] - max($corner_x, [$core xMin]))}]
set notch_h [expr {max(0, [$core yMax] - max($corner_y, [$core yMin]))}]
set l_area  [expr {$core_area - double($notch_w) * $notch_h}]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set late_cells 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name   [$master getName]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    incr late_cells
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set um2 [expr {double($dbu) * $dbu}]
set utilization [expr {$l_area > 0 ? ($cell_area + $macro_area) / $l_area : 1.0}]
result start_utilization [expr {!$late_cells && abs($utilization - $plan) < $band}] \
  [format "%.1f%% of the L (plan %.0f%%), %.0f um2 of cells and %.0f um2 of regfiles in %.0f um2%s" \
    [expr {100 * $utilization}] [expr {100 * $plan}] [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] \
    [expr {$l_area / $um2}] [expr {$late_cells ? ", $late_cells taps or fill, so no floorplan-stage database" : ""}]]

finish
