# ============================================================================
# floorplan.tcl : L outline, notch keep-out and die-to-die pins
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set die  [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# The notch is the northeast quarter of the bounding box
set notch_x [expr {($die_lx + $die_ux) / 2}]
set notch_y [expr {($die_ly + $die_uy) / 2}]
set keepout [expr {round($::env(WEFT_NOTCH_KEEPOUT) * $dbu)}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows that reach into the notch band end short of the notch's west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y - $keepout || [$box xMax] <= $notch_x - $keepout} {
    continue
  }
  set name      [$row getName]
  set site      [$row getSite]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set row_x     [lindex $origin 0]
  set row_y     [lindex $origin 1]
  set sites     [expr {($notch_x - $keepout - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# ----------------------------------------------------------------------------
# Notch blockages
# ----------------------------------------------------------------------------

# No cell, wire or strap may enter the notch on any layer
odb::dbBlockage_create $block $notch_x $notch_y $die_ux $die_uy

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_ux $die_uy
  }
}

# ----------------------------------------------------------------------------
# Notch pins
# ----------------------------------------------------------------------------

# Place one pin on a notch edge, on a track of its layer, with its shape
# inside the L
proc place_notch_pin {port layer_name edge position} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set layer  [[[ord::get_db] getTech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  if {$edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track  [expr {$origin + round(($position * $dbu - $origin) / $step) * $step}]
  set track  [expr {double($track) / $dbu}]
  set depth  0.288
  set width  [expr {double([$layer getWidth]) / $dbu}]
  set x      $::weft_notch_x
  set y      $::weft_notch_y
  if {$edge eq "south"} {
    place_pin -pin_name $port -layer $layer_name \
      -location [list $track [expr {$y - $depth / 2}]] -pin_size [list $width $depth]
  } else {
    place_pin -pin_name $port -layer $layer_name \
      -location [list [expr {$x - $depth / 2}] $track] -pin_size [list $depth $width]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set ::weft_notch_x [expr {double($notch_x) / $dbu}]
set ::weft_notch_y [expr {double($notch_y) / $dbu}]

# clk_core enters at the corner itself, clk_d2d and rst_d2d_n beside it
place_notch_pin clk_core  M6 east [expr {$::weft_notch_y + 0.576}]
place_notch_pin clk_d2d   M6 east [expr {$::weft_notch_y + 1.728}]
place_notch_pin rst_d2d_n M4 east [expr {$::weft_notch_y + 2.880}]

# Transmit side up the west edge of the notch, receive side along its south
# edge, one pin every 0.576 um from the corner outwards
set pitch    0.576
set position [expr {$::weft_notch_y + 4.032}]
foreach port [concat d2d_tx_valid d2d_tx_ready [port_names d2d_tx_data*]] {
  place_notch_pin $port M4 east $position
  set position [expr {$position + $pitch}]
}

set position [expr {$::weft_notch_x + 2.304}]
foreach port [concat d2d_rx_valid d2d_rx_ready [port_names d2d_rx_data*]] {
  place_notch_pin $port M5 south $position
  set position [expr {$position + $pitch}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(WEFT_ROOT)/flow/scan_insert.tcl
