# ============================================================================
# own_check_faults.tcl : databases that the own layout checks must fail
# ============================================================================

# Reads $CASE_IN and writes $CASE_OUT with the fault named by $CASE_FAULT:
#   clock        six hold buffers in front of one switch register's clock pin
#   gray         twenty hold buffers in bit 0 of the transmit write pointer
#   cells        hold-repair names on 9% of the cell area, 40% of cells SLVT
#   utilization  cells for a tenth of the L added to a floorplan database

read_db $::env(CASE_IN)

set block  [ord::get_db_block]
set delay  [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set fault  $::env(CASE_FAULT)

proc delay_chain {iterm length prefix} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $::block $::delay ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

proc first_instance {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

switch $fault {
  clock {
    set register [first_instance {u_switch/*beat_out*DFF*}]
    delay_chain [$register findITerm CLK] 6 fault_clock_delay
  }
  gray {
    set stage [first_instance {u_d2d_port/u_tx_read/u_write_sync/first_stage\\\[0\\\]*}]
    delay_chain [$stage findITerm D] 20 fault_gray_delay
  }
  cells {
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && ![$master isFiller] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr count
      }
    }
    set renamed 0.0
    set swapped 0
    set serial 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
      }
      if {$renamed < 0.09 * $area} {
        $inst rename hold[incr serial]
        set renamed [expr {$renamed + double([$master getWidth]) * [$master getHeight]}]
      }
      set twin [[ord::get_db] findMaster [regsub {_(R|L)$} $name _SL]]
      if {$swapped < 0.4 * $count && $twin ne "NULL" && $twin ne $master} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  utilization {
    set core [$block getCoreArea]
    set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
    set flop_area [expr {double([$flop getWidth]) * [$flop getHeight]}]
    set extra [expr {int(0.1 * 0.75 * [$core dx] * [$core dy] / $flop_area)}]
    for {set index 0} {$index < $extra} {incr index} {
      odb::dbInst_create $block $flop fault_area_$index
    }
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(CASE_OUT)
