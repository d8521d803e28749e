# ============================================================================
# handoff_lef.tcl : abstract of the block and its outline
# ============================================================================

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# write_abstract_lef knows only the die's box, so the die, the notch (the
# placement blockage of the floorplan) and each layer's pitch go to the
# outline file for the shaping step
proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [expr {double($value) / $dbu}]
  }
  return [join $values " "]
}

set outline [open $::env(HANDOFF_OUTLINE) w]
puts $outline "die [microns [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $outline "notch [microns [$blockage getBBox]]"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $outline "pitch [$layer getName] [expr {double([$layer getPitch]) / $dbu}]"
  }
}
close $outline
