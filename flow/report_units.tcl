# ============================================================================
# report_units.tcl : synthesized cells and area by unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Keys are unit,figure: instances, flops, macros, slvt, cell_um2, macro_um2
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit   top
  regexp {^([^/]+)/} [$inst getName] -> unit
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $unit,instances
  dict incr counts total,instances
  if {[$master isBlock]} {
    set figures {macros}
    set area_key macro_um2
  } else {
    set figures {}
    set area_key cell_um2
    if {[$master isSequential]} {
      lappend figures flops
    }
    if {[string match *_SL [$master getName]]} {
      lappend figures slvt
    }
  }
  foreach figure $figures {
    dict incr counts $unit,$figure
    dict incr counts total,$figure
  }
  foreach key [list $unit,$area_key total,$area_key] {
    dict set counts $key [expr {([dict exists $counts $key] ? [dict get $counts $key] : 0.0) + $area}]
  }
}

proc figure {unit name} {
  if {[dict exists $::counts $unit,$name]} {
    return [dict get $::counts $unit,$name]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set units {}
foreach key [dict keys $counts *,instances] {
  set unit [lindex [split $key ,] 0]
  if {$unit ne "total"} {
    lappend units $unit
  }
}

set format "%-18s %9s %7s %6s %7s %10s %10s"
puts [format $format unit instances flops macros slvt cell_um2 macro_um2]
foreach unit [concat [lsort -dictionary $units] total] {
  puts [format $format $unit [figure $unit instances] [figure $unit flops] [figure $unit macros] \
    [figure $unit slvt] [format %.1f [figure $unit cell_um2]] [format %.1f [figure $unit macro_um2]]]
}

set cells [expr {[figure total instances] - [figure total macros]}]
puts [format "standard cells %d, SLVT %.1f%%, flops %d" $cells \
  [expr {100.0 * [figure total slvt] / max(1, $cells)}] [figure total flops]]
