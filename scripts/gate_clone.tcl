# ============================================================================
# gate_clone.tcl : probe of clock-gate cloning ahead of the tree stage
# ============================================================================

# A probe, not a flow stage. Every functional clock gate with more than
# CLONE_LIMIT register sinks (default 32) is split into clones of the same
# cell, one for each group of about CLONE_GROUP sinks (default 24, the tree
# builder's cluster size), by recursive halving of the sinks along the
# wider side. Each clone shares the gate's clock, enable and test-enable
# nets, stands at its group's centroid and drives only that group, so the
# builder needs one level below a gate where it built two to four (cts-11).
# Regfile gates are left alone.
#
# Usage: through the flow's run target on a WORK_HOME that holds
# 3_place.odb and 3_place.sdc; rewrites 3_place.odb there, after which the
# project's flow/cts.tcl runs unchanged on it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set limit [expr {[info exists ::env(CLONE_LIMIT)] ? $::env(CLONE_LIMIT) : 32}]
set group [expr {[info exists ::env(CLONE_GROUP)] ? $::env(CLONE_GROUP) : 24}]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} into k groups of nearly equal size
proc halve {items k} {
  if {$k <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set k1 [expr {$k / 2}]
  set cut [expr {round(double([llength $sorted]) * $k1 / $k)}]
  return [concat [halve [lrange $sorted 0 [expr {$cut - 1}]] $k1] \
                 [halve [lrange $sorted $cut end] [expr {$k - $k1}]]]
}

set gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set sinks {}
  set macro 0
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
  }
  if {$macro || [llength $sinks] <= $limit} {
    continue
  }
  set k [expr {int(ceil(double([llength $sinks]) / $group))}]
  set parts [halve $sinks $k]
  incr gates
  set first 1
  foreach part $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $part {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {round($sum_x / [llength $part])}]
    set y [expr {round($sum_y / [llength $part])}]
    if {$first} {
      # The gate itself keeps the first group and moves to its centroid
      $inst setLocation $x $y
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] clock_gate_clone_$clones]
    set net   [odb::dbNet_create $block clock_gate_clone_net_$clones]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set source [[$inst findITerm $pin] getNet]
      if {$source ne "NULL"} {
        [$clone findITerm $pin] connect $source
      }
    }
    [$clone findITerm GCLK] connect $net
    foreach item $part {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "GATE-CLONE $gates gates over $limit sinks split, $clones clones added, groups of about $group"

source $::env(WEFT_ROOT)/flow/connect_supplies.tcl
detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
