# ============================================================================
# scan_reorder.tcl : scan chains reordered by leaf clock net after the tree
# ============================================================================

# Placement stitches each chain in a serpentine by location (scan_stitch.tcl),
# before any clock tree exists, so neighbours in a chain often sit on
# different leaf clock nets. A hop from QN to SI has no logic, so its hold
# slack is the flop's clock-to-output less the hold time, the uncertainty
# and the skew between the two leaf nets: on rb-8's tree stage 13,698 of the
# 20,450 clk_core endpoints under the hold margin at FF were SI pins, 6,537
# of them inside the switch. Once the tree is built, each chain keeps its
# flops, its head and its tail, and its inner flops are regrouped so that
# the flops of one leaf clock net follow each other. The groups follow a
# serpentine over their centroids, the head's group first and the tail's
# last, and each group is walked nearest neighbour first from the end of
# the chain so far.
# Buffers that served only the old SI connections are removed. The chains'
# scan ports, lengths and domains do not change.

set ::reorder_block [ord::get_db_block]
set ::reorder_dbu   [$::reorder_block getDbUnitsPerMicron]

proc ::reorder_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc ::reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc ::reorder_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan flop whose SI a net reaches, directly or through buffers, or an
# empty string where the net reaches none
proc ::reorder_next_flop {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[::reorder_is_flop $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
        lappend found $inst
      } elseif {[::reorder_is_buffer $inst]} {
        set output [::reorder_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc ::reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::reorder_wire {chain} {
  set total 0
  set previous ""
  foreach inst $chain {
    lassign [::reorder_centre $inst] x y
    if {$previous ne ""} {
      lassign $previous px py
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [expr {double($total) / $::reorder_dbu}]
}

proc ::reorder_shared {chain} {
  set shared 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[[[lindex $chain $index] findITerm CLK] getNet] eq [[[lindex $chain [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr shared
    }
  }
  return $shared
}

# ----------------------------------------------------------------------------
# Chains as built
# ----------------------------------------------------------------------------

set ::reorder_chains {}
for {set index 0} {1} {incr index} {
  set port [$::reorder_block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    break
  }
  set chain {}
  set net [$port getNet]
  while 1 {
    set flop [::reorder_next_flop $net]
    if {$flop eq ""} {
      break
    }
    if {[llength $chain] > 100000} {
      error "scan_reorder: chain $index does not end"
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: [$flop getName] in chain $index has no QN net"
    }
  }
  if {[llength $chain] < 3} {
    error "scan_reorder: chain $index holds [llength $chain] flops"
  }
  lappend ::reorder_chains $chain
}
if {[llength $::reorder_chains] != 8} {
  error "scan_reorder: [llength $::reorder_chains] chains found, 8 expected"
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

# Nearest-neighbour walk through a group's flops from a point
proc ::reorder_walk {flops x y} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[::reorder_centre $flop]]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $left {
      lassign $entry flop fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

set ::reorder_new {}
foreach chain $::reorder_chains {
  set head  [lindex $chain 0]
  set tail  [lindex $chain end]
  set inner [lrange $chain 1 end-1]
  set head_net [[$head findITerm CLK] getNet]
  set tail_net [[$tail findITerm CLK] getNet]

  # Inner flops by leaf net, and each group's centroid
  set members [dict create]
  foreach flop $inner {
    dict lappend members [[$flop findITerm CLK] getNet] $flop
  }
  set groups {}
  set x_low 1e18
  set x_high -1e18
  set y_low 1e18
  set y_high -1e18
  dict for {net flops} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign [::reorder_centre $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $flops]}]
    set cy [expr {$sum_y / [llength $flops]}]
    set x_low  [expr {min($x_low, $cx)}]
    set x_high [expr {max($x_high, $cx)}]
    set y_low  [expr {min($y_low, $cy)}]
    set y_high [expr {max($y_high, $cy)}]
    lappend groups [list $net $cx $cy]
  }

  # Groups in a serpentine over their centroids, as placement stitched the
  # flops, with the head's group first and the tail's last
  set area   [expr {($x_high - $x_low + 1.0) * ($y_high - $y_low + 1.0)}]
  set stripe [expr {max(1.0, sqrt(2.0 * $area / [llength $groups]))}]
  set keyed {}
  foreach group $groups {
    lassign $group net cx cy
    set band [expr {int(($cy - $y_low) / $stripe)}]
    set key  [expr {$band % 2 ? -$cx : $cx}]
    if {$net eq $head_net} {
      set band -1
    } elseif {$net eq $tail_net} {
      set band 1000000
    }
    lappend keyed [list $band $key $net]
  }

  # Each group is walked from the flop nearest the end of the chain so far
  set order [list $head]
  lassign [::reorder_centre $head] x y
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set walked [::reorder_walk [dict get $members [lindex $entry 2]] $x $y]
    lappend order {*}$walked
    lassign [::reorder_centre [lindex $walked end]] x y
  }
  lappend order $tail
  if {[llength $order] != [llength $chain]} {
    error "scan_reorder: chain of [$head getName] changed length"
  }
  lappend ::reorder_new $order
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

# Each SI is taken off its net and joined to its new predecessor's QN net
foreach order $::reorder_new {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop     [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    set si       [$flop findITerm SI]
    set qn_net   [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $qn_net} {
      $si disconnect
      $si connect $qn_net
    }
  }
}

# Buffers left without a load are removed, with their nets
set ::reorder_removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$::reorder_block getInsts] {
    if {![::reorder_is_buffer $inst]} {
      continue
    }
    set output [::reorder_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ::reorder_removed
      set again 1
    }
  }
}

# ----------------------------------------------------------------------------
# Long hops
# ----------------------------------------------------------------------------

# A hop between groups can be long, and its wire then loads the QN net of
# a flop whose QN also drives function logic: in rb-8's first hold step a
# tracker count flop's QN net reached 45.3 fF and 570.8 ps of slew at SS,
# and 209 of the 247 paths under -100 ps of setup started there. A hop
# longer than 20 um therefore gets a buffer beside the flop that drives
# it, so that the long wire hangs on the buffer.
set ::reorder_hop_limit [expr {20 * $::reorder_dbu}]
set ::reorder_hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ::reorder_hops 0
foreach order $::reorder_new {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop     [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    lassign [::reorder_centre $flop] x y
    lassign [::reorder_centre $previous] px py
    if {abs($x - $px) + abs($y - $py) <= $::reorder_hop_limit} {
      continue
    }
    set si     [$flop findITerm SI]
    set buffer [odb::dbInst_create $::reorder_block $::reorder_hop_master scan_hop_buffer_$::reorder_hops]
    set net    [odb::dbNet_create $::reorder_block scan_hop_net_$::reorder_hops]
    lassign [$previous getLocation] lx ly
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$si getNet]
    $si disconnect
    [$buffer findITerm Y] connect $net
    $si connect $net
    incr ::reorder_hops
  }
}
puts "scan_reorder: $::reorder_hops hops longer than 20 um given a buffer beside their driver"

# ----------------------------------------------------------------------------
# Check and report
# ----------------------------------------------------------------------------

set handle [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $handle "# written by flow/scan_reorder.tcl at the tree stage"
puts $handle [format "# %-5s %-8s %s" chain position flop]
set index 0
foreach old $::reorder_chains new $::reorder_new {
  # The chain is traced again from its port, so that the new stitching
  # itself is what is reported
  set traced {}
  set net [[$::reorder_block findBTerm "scan_in\[$index\]"] getNet]
  while 1 {
    set flop [::reorder_next_flop $net]
    if {$flop eq ""} {
      break
    }
    lappend traced $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$traced ne $new} {
    error "scan_reorder: chain $index traces to [llength $traced] flops, not the [llength $new] of its new order"
  }
  set position 0
  foreach flop $new {
    puts $handle [format "  %-5d %-8d %s" $index $position [$flop getName]]
    incr position
  }
  puts [format "scan_reorder: chain %d %5d flops, hops on one leaf net %5d before %5d after, wire %7.0f um before %7.0f um after" \
    $index [llength $new] [::reorder_shared $old] [::reorder_shared $new] [::reorder_wire $old] [::reorder_wire $new]]
  incr index
}
close $handle
puts "scan_reorder: $::reorder_removed buffers without a load removed"
