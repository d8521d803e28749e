# ============================================================================
# floorplan_faults.tcl : placed database with floorplan rule breaks
# ============================================================================

# Reads $CASE_IN, writes $CASE_OUT with one fault of each kind that the
# floorplan check must report: a regfile turned away from the logic, a
# segment 0 pin moved to the west edge, a cell dropped into the notch, one
# cell's ground pin cut from its net and one scan chain cut.

read_db $::env(CASE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Regfile pins turned away from the notch corner
foreach inst [$block getInsts] {
  if {[string match u_tracker0/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# Segment 0 pin on the west edge
set bpin [lindex [[$block findBTerm seg0_in_hdr_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] [expr {20 * $dbu}] [expr {[$die xMin] + 288}] [expr {20 * $dbu + 24}]

# A standard cell in the notch
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]
    break
  }
}

# A ground pin off its net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
      }
    }
    break
  }
}

# A scan chain cut at one flop's scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(CASE_OUT)
