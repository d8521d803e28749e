# ============================================================================
# check_floorplan.tcl : placed database against the floorplan rules
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments and settings
# ----------------------------------------------------------------------------

set odb_file    $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)

set settings [dict create UTILIZATION_PLAN 0.53 UTILIZATION_BAND 0.07 CLOCK_CORNER_UM 2.0 SCAN_CHAINS 8 SCAN_SPREAD 2]

set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach word $::env(CHECK_SET) {
  if {![regexp {^([A-Z0-9_]+)=(.*)$} $word -> name value]} {
    puts "bad setting $word"
    exit 2
  }
  dict set settings $name $value
}

read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# A miss listed in the open items as floorplan_NAME stays reported but does
# not fail the check, as sign-off treats its own pending rows
set listed [list]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan_(\S+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $handle
}

set passed 0
set listed_open 0
set failed 0
proc rule {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {$name in $::listed} {
    incr ::listed_open
    puts "OPEN $name: $detail (listed in $::pending_file)"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Overlap of two boxes given as lists {lx ly ux uy}, zero when they only touch
proc overlap {a b} {
  lassign $a a_lx a_ly a_ux a_uy
  lassign $b b_lx b_ly b_ux b_uy
  set w [expr {min($a_ux, $b_ux) - max($a_lx, $b_lx)}]
  set h [expr {min($a_uy, $b_uy) - max($a_ly, $b_ly)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [box [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy
set planned {}
foreach value [dict get $settings DIE_AREA] {
  lappend planned [expr {round($value * $dbu)}]
}
rule outline [expr {$die eq $planned}] "die [lmap v $die {um $v}], flow settings [dict get $settings DIE_AREA]"

set corner_x [expr {($die_lx + $die_ux) / 2}]
set corner_y [expr {($die_ly + $die_uy) / 2}]
set notch    [list $corner_x $corner_y $die_ux $die_uy]
set keepout  [expr {round([dict get $settings WEFT_NOTCH_KEEPOUT] * $dbu)}]
lassign $notch notch_lx notch_ly
set notch_margin [list [expr {$notch_lx - $keepout}] [expr {$notch_ly - $keepout}] $die_ux $die_uy]

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------

set core      [box [$block getCoreArea]]
set core_area [expr {double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set l_area    [expr {$core_area - [overlap $core $notch]}]
set used      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / $l_area}]
set plan        [dict get $settings UTILIZATION_PLAN]
set band        [dict get $settings UTILIZATION_BAND]
rule utilization [expr {abs($utilization - $plan) <= $band}] \
  [format "%.1f%% of the L's core (%.0f um2), plan %.0f%% +- %.0f points" \
    [expr {100 * $utilization}] [expr {$l_area / $dbu / $dbu}] [expr {100 * $plan}] [expr {100 * $band}]]

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

set bad {}
foreach row [$block getRows] {
  if {[overlap [box [$row getBBox]] $notch_margin] > 0} {
    lappend bad [$row getName]
  }
}
rule notch_rows [expr {![llength $bad]}] "[llength $bad] rows within [um $keepout] um of the notch [lrange $bad 0 4]"

set bad {}
foreach inst [$block getInsts] {
  if {[overlap [box [$inst getBBox]] $notch] > 0} {
    lappend bad [$inst getName]
  }
}
rule notch_cells [expr {![llength $bad]}] "[llength $bad] instances in the notch [lrange $bad 0 4]"

set bad {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlap [box $shape] $notch] > 0} {
        lappend bad "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[overlap [box $shape] $notch] > 0} {
        lappend bad [$net getName]
      }
    }
  }
}
rule notch_wires [expr {![llength $bad]}] "[llength $bad] wire and strap shapes in the notch [lrange $bad 0 4]"

set covered {}
foreach obstruction [$block getObstructions] {
  if {[overlap [box [$obstruction getBBox]] $notch] == [overlap $notch $notch]} {
    lappend covered [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend missing [$layer getName]
  }
}
rule notch_obstructions [expr {![llength $missing]}] "routing layers without a notch obstruction: [expr {[llength $missing] ? $missing : {none}}]"

set blocked 0
foreach blockage [$block getBlockages] {
  if {[overlap [box [$blockage getBBox]] $notch] == [overlap $notch $notch]} {
    set blocked 1
  }
}
rule notch_blockage $blocked "placement blockage over the whole notch"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of a pin shape: south, north, west, east of the die, or the notch's
# south or west edge
proc pin_edge {pin_box} {
  lassign $pin_box lx ly ux uy
  if {$ly == $::die_ly} { return south }
  if {$uy == $::die_uy} { return north }
  if {$lx == $::die_lx} { return west }
  if {$ux == $::die_ux} { return east }
  if {$uy == $::corner_y && $lx >= $::corner_x} { return notch_south }
  if {$ux == $::corner_x && $ly >= $::corner_y} { return notch_west }
  return inside
}

set horizontal_layers [dict get $settings IO_PLACER_V]
set vertical_layers   [dict get $settings IO_PLACER_H]
rule pin_layer_settings [expr {[lsort $horizontal_layers] eq {M3 M5} && [lsort $vertical_layers] eq {M4 M6}}] \
  "horizontal edges $horizontal_layers, vertical edges $vertical_layers"

# Interface of a port: its edge and the span along it
proc port_rule {name} {
  set mid_x $::corner_x
  set mid_y $::corner_y
  switch -regexp -matchvar match -- $name {
    {^seg0_}                      { return [list south $::die_lx $mid_x] }
    {^seg1_}                      { return [list south $mid_x $::die_ux] }
    {^seg2_}                      { return [list west $::die_ly $mid_y] }
    {^seg3_}                      { return [list west $mid_y $::die_uy] }
    {^(scan_|test_mode|rst_core_n)} { return [list north $::die_lx $mid_x] }
    {^(d2d_|clk_d2d|rst_d2d_n|clk_core)} { return [list notch $mid_x $::die_ux] }
  }
  return [list unknown 0 0]
}

set wrong_side {}
set wrong_layer {}
set unplaced {}
set clock_corner {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_box [box $shape]
  set layer [[$shape getTechLayer] getName]
  set edge [pin_edge $pin_box]
  lassign [port_rule $name] want low high
  lassign $pin_box lx ly ux uy
  if {$edge in {south north notch_south}} {
    set along [expr {($lx + $ux) / 2}]
    set ok_layer [expr {$layer in $horizontal_layers}]
  } else {
    set along [expr {($ly + $uy) / 2}]
    set ok_layer [expr {$layer in $vertical_layers}]
  }
  set ok_side [expr {($edge eq $want || ($want eq "notch" && $edge in {notch_south notch_west})) &&
                     $along >= $low && $along <= $high}]
  if {!$ok_side} {
    lappend wrong_side "$name ($edge)"
  }
  if {!$ok_layer || $edge eq "inside"} {
    lappend wrong_layer "$name ($layer on $edge)"
  }
  if {$name eq "clk_core"} {
    set distance [expr {hypot(($lx + $ux) / 2.0 - $::corner_x, ($ly + $uy) / 2.0 - $::corner_y)}]
    set clock_corner [expr {$distance <= [dict get $settings CLOCK_CORNER_UM] * $dbu}]
    set clock_distance [um $distance]
  }
}
rule pins_placed [expr {![llength $unplaced]}] "$signal_pins signal pins, [llength $unplaced] unplaced [lrange $unplaced 0 4]"
rule pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their interface's edge [lrange $wrong_side 0 4]"
rule pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins on a layer not of their edge [lrange $wrong_layer 0 4]"
if {$clock_corner eq ""} {
  rule clock_corner 0 "clk_core has no pin"
} else {
  rule clock_corner $clock_corner "clk_core $clock_distance um from the notch corner"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set rows       [$block getRows]
set site_width [[lindex $rows 0] getSpacing]
set row_height [[[lindex $rows 0] getSite] getHeight]
lassign $core core_lx core_ly

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
set placed_boxes {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set mbox   [box [$inst getBBox]]
  lassign $mbox lx ly ux uy
  set centre_x [expr {($lx + $ux) / 2}]
  set centre_y [expr {($ly + $uy) / 2}]

  if {$status ni {FIRM LOCKED COVER}} {
    lappend problems "$name is $status"
  }
  if {$orient ni {R0 MY MX R180}} {
    lappend problems "$name rotated $orient"
  }

  # Pins lie on the master's west edge, which R0 and MX keep west
  set pins_east [expr {$orient in {MY R180}}]
  set wants_east [expr {$centre_x < $corner_x}]
  if {$pins_east != $wants_east} {
    lappend problems "$name pins face away from the notch corner ($orient)"
  }

  if {($lx - $core_lx) % $site_width || ($ly - $core_ly) % $row_height} {
    lappend problems "$name off the placement grid at ([um $lx], [um $ly])"
  }
  if {$lx < $core_lx || $ly < $core_ly || $ux > [lindex $core 2] || $uy > [lindex $core 3] ||
      [overlap $mbox $notch_margin] > 0} {
    lappend problems "$name outside the L's core"
  }
  foreach other $placed_boxes {
    if {[overlap $mbox [lindex $other 1]] > 0} {
      lappend problems "$name overlaps [lindex $other 0]"
    }
  }
  lappend placed_boxes [list $name $mbox]

  # Trackers beside the notch corner in the northwest and southeast quadrants,
  # hold queues in their own segment's quadrant, except hold queue 0's,
  # which sit in the southeast (specification section 14.2)
  set west  [expr {$centre_x < $corner_x}]
  set south [expr {$centre_y < $corner_y}]
  if {[regexp {^u_tracker[0-3]/} $name]} {
    set near [expr {hypot($centre_x - $corner_x, $centre_y - $corner_y) < 0.6 * ($corner_x - $die_lx)}]
    if {$master ne "fakeregfile_128x64" || $west == $south || !$near} {
      lappend problems "$name ($master) not beside the notch corner in the northwest or southeast"
    }
  } elseif {[regexp {^u_hold_queue([0-3])/} $name -> segment]} {
    set quadrant [lindex {{0 1} {0 1} {1 1} {1 0}} $segment]
    if {$master ne "fakeregfile_64x64" || [list $west $south] ne $quadrant} {
      lappend problems "$name ($master) outside its planned quadrant"
    }
  } else {
    lappend problems "$name ($master) belongs to no tracker or hold queue"
  }
}
set counts "[llength $macros] macros"
rule macros [expr {[llength $macros] == 12 && ![llength $problems]}] "$counts [expr {[llength $problems] ? [lrange $problems 0 5] : {legal, pins facing the corner}}]"

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

set signal_top [dict get $settings MAX_ROUTING_LAYER]
set signal_bottom [dict get $settings MIN_ROUTING_LAYER]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
rule routing_settings [expr {$top_level <= 7 && [[$tech findLayer $signal_bottom] getRoutingLevel] >= 1}] \
  "signals on $signal_bottom to $signal_top"

set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    lappend high "[$net getName] (special)"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
rule signal_layers [expr {![llength $high]}] "[llength $high] signal wires or pins above M7 [lrange $high 0 4]"

set supply_problems {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_problems "no net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend supply_problems "$name has no $layer straps"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict set pin_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  if {[lsort [dict keys $pin_layers]] ne {M9}} {
    lappend supply_problems "$name pins on [expr {[dict size $pin_layers] ? [dict keys $pin_layers] : {no layer}}]"
  }
}
rule supply_layers [expr {![llength $supply_problems]}] \
  "[expr {[llength $supply_problems] ? $supply_problems : {VDD and VSS meshed on M8 and M9, pins on M9}}]"

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule supply_pins [expr {![llength $floating]}] \
  "[llength $floating] supply pins off their supply net [lrange $floating 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from scan_in[k] through buffers and inverters, from
# SI to QN, until it reaches scan_out[k]. A flop's domain is the root mux
# that its clock comes from, through buffers, inverters and clock gates.
proc single_input_cell {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_targets {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[single_input_cell $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Roots are kept by clock net, since a net's driver search walks its loads
set ::root_of_net [dict create]

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {![dict exists $::root_of_net $name]} {
    dict set ::root_of_net $name [net_root $net]
  }
  return [dict get $::root_of_net $name]
}

proc net_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set owner [$driver getInst]
    if {[regexp {^(u_core_clock_mux|u_d2d_clock_mux)/} [$owner getName] -> root]} {
      return $root
    }
    set next [$owner findITerm CLK]
    if {$next eq "NULL"} {
      set next [$owner findITerm A]
    }
    if {$next eq "NULL"} {
      return none
    }
    set net [$next getNet]
  }
  return none
}

set chain_count [dict get $settings SCAN_CHAINS]
set on_chain  [dict create]
set problems  {}
set lengths   {}
set domains   {}
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$k\] unconnected"
    lappend lengths 0
    lappend domains none
    continue
  }
  set net    [$port getNet]
  set length 0
  set roots  {}
  set tail   {}
  set ended  0
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      lappend problems "chain $k breaks after $length flops ([llength $targets] successors)"
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$k\]"} {
        lappend problems "chain $k ends at $target"
      }
      set ended 1
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      lappend problems "chain $k meets [$target getName] twice"
      break
    }
    dict set on_chain [$target getName] $k
    incr length
    lappend roots [clock_root $target]
    set tail [$target getName]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $k stops at $tail with an open QN"
      break
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    lappend problems "chain $k mixes clock roots $roots"
  }
  if {$ended && [string match */first_stage* $tail]} {
    lappend problems "chain $k ends on synchronizer stage $tail"
  }
  lappend lengths $length
  lappend domains [lindex $roots 0]
}

set flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
rule scan_chains [expr {![llength $problems] && ![llength $off_chain]}] \
  "$chain_count chains, lengths $lengths, roots $domains, $flops scan flops, [llength $off_chain] off every chain [lrange $off_chain 0 2] [lrange $problems 0 3]"

set spread {}
foreach root [lsort -unique $domains] {
  set of_root {}
  foreach length $lengths domain $domains {
    if {$domain eq $root} {
      lappend of_root $length
    }
  }
  set of_root [lsort -integer $of_root]
  lappend spread [expr {[lindex $of_root end] - [lindex $of_root 0]}]
}
set worst_spread [expr {[llength $spread] ? [tcl::mathfunc::max {*}$spread] : 0}]
rule scan_balance [expr {$worst_spread <= [dict get $settings SCAN_SPREAD]}] \
  "chains of one clock root differ by at most $worst_spread flops (limit [dict get $settings SCAN_SPREAD])"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $listed_open open, $failed failed"
exit [expr {$failed ? 1 : 0}]
