# ============================================================================
# handoff_lef.tcl : read-back of the abstract in OpenROAD
# ============================================================================

source $::env(CHECK_ROOT)/scripts/handoff_check_lib.tcl

set folder $::env(CHECK_DIR)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $folder/weft_rco.lef

set master [[ord::get_db] findMaster weft_rco]
if {$master eq "NULL"} {
  result 0 "no macro weft_rco"
  exit 1
}

set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set size  $::env(CHECK_DIE_SIZE)
set notch [expr {$size / 2.0}]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set problems {}

proc problem {text} {
  lappend ::problems $text
}

if {[$master getType] ne "BLOCK" || $width != $size || $height != $size} {
  problem "macro [$master getType] $width x $height"
}

proc microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of each port group, as planned in the floorplan and pin scripts
proc planned_edge {name} {
  switch -glob $name {
    seg0_* { return south_west }
    seg1_* { return south_east }
    seg2_* { return west_south }
    seg3_* { return west_north }
    scan_* - test_mode - rst_core_n { return north }
    clk_core - clk_d2d - rst_d2d_n - d2d_tx_* { return notch_west }
    d2d_rx_* { return notch_south }
  }
  return none
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set size $::size
  set notch $::notch
  if {$y0 == 0} {
    return [expr {$x1 <= $notch ? "south_west" : ($x0 >= $notch ? "south_east" : "south")}]
  }
  if {$x0 == 0} {
    return [expr {$y1 <= $notch ? "west_south" : ($y0 >= $notch ? "west_north" : "west")}]
  }
  if {$y1 == $size && $x1 <= $notch} {
    return north
  }
  if {$x1 == $notch && $y0 >= $notch} {
    return notch_west
  }
  if {$y1 == $notch && $x0 >= $notch} {
    return notch_south
  }
  return inside
}

set layers_of_edge {
  south_west {M3 M5} south_east {M3 M5} north {M3 M5} notch_south {M3 M5}
  west_south {M4 M6} west_north {M4 M6} notch_west {M4 M6}
}

set signal_pins {}
set supply_layers {}
array set pin_boxes {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set type [$term getSigType]
  foreach pin [$term getMPins] {
    foreach geometry [$pin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      set box   [microns $geometry]
      if {$type in {POWER GROUND}} {
        dict lappend supply_layers $name $layer
        continue
      }
      lappend pin_boxes($layer) $box
      set edge [edge_of $box]
      if {$edge ne [planned_edge $name]} {
        problem "$name on $edge, planned [planned_edge $name]"
      } elseif {$layer ni [dict get $layers_of_edge $edge]} {
        problem "$name on $layer at $edge"
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    lappend signal_pins $name
  }
}

set ports [netlist_ports $folder/weft_rco.v]
if {[lsort $signal_pins] ne $ports} {
  problem "[llength $signal_pins] signal pins against [llength $ports] netlist ports"
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply] || [lsort -unique [dict get $supply_layers $supply]] ne "M9"} {
    problem "$supply not on M9 alone"
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every point of the L more than 2 um inside its edges must be obstructed
# on M1 to M8, and no obstruction may reach into the notch or over a pin
array set obstructions {}
foreach obstruction [$master getObstructions] {
  lappend obstructions([[$obstruction getTechLayer] getName]) [microns $obstruction]
}

set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
set counts {}
foreach layer $obstructed {
  if {![info exists obstructions($layer)]} {
    problem "no obstruction on $layer"
    continue
  }
  array unset covered
  foreach box $obstructions($layer) {
    lassign $box x0 y0 x1 y1
    if {$x1 > $notch && $y1 > $notch} {
      problem "$layer obstruction $box in the notch"
    }
    for {set i [expr {int(ceil($x0 - 0.5))}]} {$i + 0.5 <= $x1} {incr i} {
      for {set j [expr {int(ceil($y0 - 0.5))}]} {$j + 0.5 <= $y1} {incr j} {
        set covered($i,$j) 1
      }
    }
  }
  set open 0
  for {set i 2} {$i + 0.5 < $size - 2} {incr i} {
    for {set j 2} {$j + 0.5 < $size - 2} {incr j} {
      set inner [expr {$i + 0.5 < $notch - 2 || $j + 0.5 < $notch - 2}]
      if {$inner && ![info exists covered($i,$j)]} {
        incr open
      }
    }
  }
  if {$open > 0} {
    problem "$layer leaves $open points of the L open"
  }
  set over 0
  if {[info exists pin_boxes($layer)]} {
    foreach pin $pin_boxes($layer) {
      lassign $pin px0 py0 px1 py1
      foreach box $obstructions($layer) {
        lassign $box x0 y0 x1 y1
        if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
          incr over
        }
      }
    }
  }
  if {$over > 0} {
    problem "$layer obstructions over $over pins"
  }
  lappend counts "$layer [llength $obstructions($layer)]"
}

foreach layer [array names obstructions] {
  if {$layer ni $obstructed} {
    problem "obstruction on $layer"
  }
}

set detail "[$master getType] $width x $height um, [llength $signal_pins] signal pins, obstruction boxes [join $counts {, }]"
if {[llength $problems] > 0} {
  append detail "; [llength $problems] problems: [join [lrange $problems 0 4] {; }]"
}
result [expr {[llength $problems] == 0}] $detail
