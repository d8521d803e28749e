# ============================================================================
# ir_probe.tcl : copies of a final database with a changed supply grid, for
#                sign-off's drop check only (experiments, not a flow stage)
# ============================================================================

# Usage: openroad -exit with env IR_PROBE_IN, IR_PROBE_OUT and IR_PROBE_MODE:
#   m8      a second M8 strap 5 um north of every M8 strap of each net,
#           joined to the M9 straps of its net that it crosses
#   lower   the M5, M6 and M7 straps of both nets drawn twice as wide in
#           place (no new vias): a probe of how much of the drop lies in
#           those layers; the copy breaks spacing rules and is no layout
# Both are read only by 'signoff run --only ir'; neither database is routed
# or checked against the deck.

read_db $::env(IR_PROBE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set mode  $::env(IR_PROBE_MODE)

proc boxes {net layer} {
  set out {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend out $box }
    }
  }
  return $out
}

switch $mode {
  m8 {
    set via [$block findVia via8_9_1600_1600_14_14_114_114]
    set m8 [$tech findLayer M8]
    set n 0
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set m9s [boxes $net M9]
      set wire [odb::dbSWire_create $net ROUTED]
      foreach bar [boxes $net M8] {
        set y0 [expr {[$bar yMin] + 5000}]
        set y1 [expr {[$bar yMax] + 5000}]
        if {$y1 > 243000} { continue }
        odb::dbSBox_create $wire $m8 [$bar xMin] $y0 [$bar xMax] $y1 STRIPE
        incr n
        foreach strap $m9s {
          if {[$strap xMin] >= [$bar xMin] && [$strap xMax] <= [$bar xMax] &&
              [$strap yMin] <= $y0 && [$strap yMax] >= $y1} {
            odb::dbSBox_create $wire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] \
              [expr {($y0 + $y1) / 2}] STRIPE
          }
        }
      }
    }
    puts "IR-PROBE m8: $n M8 straps added"
  }
  lower {
    set n 0
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      foreach layer {M5 M6 M7} {
        set shapes {}
        foreach box [boxes $net $layer] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDir]]
        }
        set wire [odb::dbSWire_create $net ROUTED]
        foreach s $shapes {
          lassign $s lay x0 y0 x1 y1 dir
          # widen across the strap's direction: vertical straps in x, horizontal in y
          if {$x1 - $x0 < $y1 - $y0} {
            set w [expr {$x1 - $x0}]
            odb::dbSBox_create $wire $lay [expr {$x0 - $w / 2}] $y0 [expr {$x1 + $w / 2}] $y1 STRIPE
          } else {
            set w [expr {$y1 - $y0}]
            odb::dbSBox_create $wire $lay $x0 [expr {$y0 - $w / 2}] $x1 [expr {$y1 + $w / 2}] STRIPE
          }
          incr n
        }
      }
    }
    puts "IR-PROBE lower: $n M5-M7 straps widened"
  }
  default { error "IR_PROBE_MODE must be m8 or lower" }
}
write_db $::env(IR_PROBE_OUT)
