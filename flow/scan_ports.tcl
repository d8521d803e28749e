# ============================================================================
# scan_ports.tcl : buffers between the scan ports and the chains
# ============================================================================

# The ports are buffered before global placement, while scan_in is still
# open and scan_out tied, so the chains reach them unbuffered. Each gets a
# buffer beside its pin, and the chain's own net stays inside the block.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set inset  [expr {2 * $dbu}]

proc port_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$::core xMin] + $::inset), [$::core xMax] - $::inset)}]
  set y [expr {min(max($y, [$::core yMin] + $::inset), [$::core yMax] - $::inset)}]
  return [list $x $y]
}

proc port_buffer {bterm name} {
  set buffer [odb::dbInst_create $::block $::master $name]
  $buffer setLocation {*}[port_location $bterm]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set added 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-7])\]$} [$bterm getName] -> side index]} {
    continue
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    utl::error FLW 920 "[$bterm getName] is not connected"
  }
  set inner [odb::dbNet_create $block scan_${side}_chain_$index]
  set buffer [port_buffer $bterm scan_${side}_buffer_$index]

  # The port keeps its net, and the chain's pins move to the inner one
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$side eq "in"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
  }
  incr added
}
if {$added != 16} {
  utl::error FLW 921 "buffered $added scan ports, not 16"
}

global_connect
detailed_placement
puts "scan_ports: 16 scan ports buffered"
