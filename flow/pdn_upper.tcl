# ============================================================================
# pdn_upper.tcl : a second M9 and a second M8 strap beside each one of the
#                 core grid, added to the routed database
# ============================================================================

# Run so-1 read 3.16% of drop on VDD and 7.01% on VSS (limit 3%). Probes on
# copies of drt-11's final database, each judged by sign-off's drop check
# alone (power grid record):
#   M9 straps doubled                        VDD 3.14%  VSS 6.44%
#   M9 and M8 doubled (no new M7-M8 vias)    VDD 3.09%  VSS under 3%
#   M9 doubled, M5-M7 twice as wide          VDD under 3%  VSS 5.58%
# so the spread of current through M8 binds VSS. This script adds both
# doublings and joins every new M8 strap to the M7 straps of its net too:
# - M9: a copy of every strap 10 um to its east (order VSS VSS VDD VDD,
#   8.4 um between straps as before), ending where the straps beside it end
#   (the notch of the L);
# - M8: a copy of every strap 5 um to its north (3.4 um between straps),
#   ending where the straps above it end;
# - the grid's own M8-M9 and M7-M8 vias wherever a new strap crosses a
#   strap of its own net.
#
# No signal is routed above M7 and the M7-M8 vias lie inside the M7 supply
# straps, so the straps can be added to the routed database without
# touching a signal wire; the ECO stage sources this script. The feed
# points of the configuration lie on the original M9 straps and are
# unchanged.

proc pdn_upper_shapes {net layer} {
  set out {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $out
}

proc pdn_upper_add {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set via89 [$block findVia via8_9_1600_1600_14_14_114_114]
  set via78 [$block findVia via7_8_544_1600_21_7_78_78]
  if {$via89 eq "NULL" || $via78 eq "NULL"} {
    error "pdn_upper: the grid's M7-M8 or M8-M9 via is missing"
  }

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach layer {M7 M8 M9} {
      dict set old $name $layer [pdn_upper_shapes $net $layer]
    }
  }
  set all9 [concat [dict get $old VDD M9] [dict get $old VSS M9]]
  set all8 [concat [dict get $old VDD M8] [dict get $old VSS M8]]
  if {[llength $all9] == 0 || [llength $all8] == 0} { error "pdn_upper: no M8 or M9 strap found" }

  # new M9 straps, 10 um east, cut where a strap within 20 um east ends lower
  foreach name {VDD VSS} {
    set new9 {}
    foreach s [dict get $old $name M9] {
      lassign $s x0 y0 x1 y1
      foreach o $all9 {
        lassign $o ox0 - - oy1
        if {$ox0 > $x0 && $ox0 <= $x0 + 20000 && $oy1 < $y1} { set y1 $oy1 }
      }
      lappend new9 [list [expr {$x0 + 10000}] $y0 [expr {$x1 + 10000}] $y1]
    }
    dict set new $name M9 $new9
  }
  # new M8 straps, 5 um north, cut where a strap within 10 um north ends sooner
  foreach name {VDD VSS} {
    set new8 {}
    foreach s [dict get $old $name M8] {
      lassign $s x0 y0 x1 y1
      if {$y1 + 5000 > 243000} { continue }
      foreach o $all8 {
        lassign $o ox0 oy0 ox1 -
        if {$oy0 > $y0 && $oy0 <= $y0 + 10000 && $ox1 < $x1} { set x1 $ox1 }
      }
      lappend new8 [list $x0 [expr {$y0 + 5000}] $x1 [expr {$y1 + 5000}]]
    }
    dict set new $name M8 $new8
  }

  set counts {}
  foreach name {VDD VSS} {
    set net  [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set n9 0; set n8 0; set v8 0; set v7 0
    foreach s [dict get $new $name M9] {
      odb::dbSBox_create $wire [$tech findLayer M9] {*}$s STRIPE
      incr n9
    }
    foreach s [dict get $new $name M8] {
      odb::dbSBox_create $wire [$tech findLayer M8] {*}$s STRIPE
      incr n8
    }
    # M8-M9 vias at every crossing that involves a new strap
    set m9s [concat [dict get $old $name M9] [dict get $new $name M9]]
    set m8s [concat [dict get $old $name M8] [dict get $new $name M8]]
    set first_new9 [llength [dict get $old $name M9]]
    set first_new8 [llength [dict get $old $name M8]]
    for {set i 0} {$i < [llength $m9s]} {incr i} {
      lassign [lindex $m9s $i] ax0 ay0 ax1 ay1
      for {set j 0} {$j < [llength $m8s]} {incr j} {
        if {$i < $first_new9 && $j < $first_new8} { continue }
        lassign [lindex $m8s $j] bx0 by0 bx1 by1
        if {$bx0 <= $ax0 && $bx1 >= $ax1 && $ay0 <= $by0 && $ay1 >= $by1} {
          odb::dbSBox_create $wire $via89 [expr {($ax0 + $ax1) / 2}] [expr {($by0 + $by1) / 2}] STRIPE
          incr v8
        }
      }
    }
    # M7-M8 vias where a new M8 strap crosses an M7 strap of its net
    foreach s [dict get $new $name M8] {
      lassign $s bx0 by0 bx1 by1
      foreach m7 [dict get $old $name M7] {
        lassign $m7 ax0 ay0 ax1 ay1
        if {$bx0 <= $ax0 && $bx1 >= $ax1 && $ay0 <= $by0 && $ay1 >= $by1} {
          odb::dbSBox_create $wire $via78 [expr {($ax0 + $ax1) / 2}] [expr {($by0 + $by1) / 2}] STRIPE
          incr v7
        }
      }
    }
    puts "PDN-UPPER $name: $n9 M9 and $n8 M8 straps added, $v8 M8-M9 and $v7 M7-M8 via arrays"
    if {$n9 == 0 || $n8 == 0 || $v8 == 0 || $v7 == 0} { error "pdn_upper: nothing added on $name" }
  }
}

pdn_upper_add
