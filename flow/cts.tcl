# ============================================================================
# cts.tcl : clock trunk, trees, offsets and setup repair after the tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(WEFT_ROOT)/flow/scan_ports.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

set buffer_name  BUFx12f_ASAP7_75t_SL
set buffer       [[ord::get_db] findMaster $buffer_name]
set first_insts  [llength [$block getInsts]]

if {![env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
  utl::error FLW 910 "HOLD_SLACK_MARGIN is not set"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Quadrant of the L that holds a point, from the notch corner at the
# bounding box's centre
set corner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc quadrant {x y} {
  if {$y >= $::corner_y} {
    return nw
  }
  return [expr {$x < $::corner_x ? "sw" : "se"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Nets of the buffered tree below a net, and the pins that end it. The
# builder's dummy loads are buffers with an open output.
proc tree_below {net} {
  set nets  {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# Clock gate that drives a regfile clock pin, or an empty string
proc macro_of_gate {gate} {
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tree nets with their driver's arrival, for hanging a pin by arrival
proc tree_candidates {roots} {
  set candidates {}
  foreach root $roots {
    lassign [tree_below $root] nets sinks
    foreach net $nets {
      set points {}
      foreach iterm [$net getITerms] {
        lappend points {*}[centre [$iterm getInst]]
      }
      lappend candidates [list $net [arrival [$net getFirstOutput]] $points]
    }
  }
  return $candidates
}

# Move a clock pin onto the nearby tree net whose arrival is closest to the
# wanted one; the search widens only when nothing lies close
proc hang {pin wanted candidates {excluded {}}} {
  lassign [centre [$pin getInst]] x y
  set best ""
  foreach radius {15 30 60 120} {
    set limit [expr {$radius * $::dbu}]
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net time points
      if {[dict exists $excluded $net]} {
        continue
      }
      set distance 1e12
      foreach {point_x point_y} $points {
        set distance [expr {min($distance, abs($point_x - $x) + abs($point_y - $y))}]
      }
      if {$distance > $limit} {
        continue
      }
      set cost [expr {abs($time - $wanted) + 0.2 * $distance / $::dbu}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne "" && $best_cost < 15.0} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "no clock net near [$pin getName]"
  }
  if {[$pin getNet] ne $best} {
    $pin disconnect
    $pin connect $best
  }
}

# Input pin of a branch unit: a clock gate's clock pin or a buffer's input
proc unit_pin {unit} {
  if {[is_gate $unit]} {
    return [$unit findITerm CLK]
  }
  return [$unit findITerm A]
}

# One round of branch balancing under the roots. A branch unit is a clock
# gate, or the builder's root buffer of a group of free registers behind
# its latency-balancing delay chain. Each unit's registers (or regfile pin)
# are brought to the mean of all registers less the unit's scheduled
# offset, by hanging the unit's input pin higher or lower on the tree. A
# unit is never hung on a net of its own branch.
proc balance_gates {roots gates offsets} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach root $roots {
    lassign [tree_below $root] nets sinks
    foreach sink $sinks {
      set inst [$sink getInst]
      set registers [list $sink]
      if {[is_gate $inst]} {
        if {[macro_of_gate $inst] ne ""} {
          continue
        }
        lassign [tree_below [[$inst getFirstOutput] getNet]] gated_nets registers
      }
      foreach register $registers {
        set total [expr {$total + [arrival $register]}]
        incr count
      }
    }
  }
  set balance [expr {$total / $count}]

  set moves {}
  set worst 0.0
  foreach gate $gates {
    lassign [tree_below [[$gate getFirstOutput] getNet]] nets sinks
    set registers {}
    foreach sink $sinks {
      set inst [$sink getInst]
      if {[is_gate $inst] && [macro_of_gate $inst] eq ""} {
        lappend registers {*}[lindex [tree_below [[$inst getFirstOutput] getNet]] 1]
      } elseif {![is_gate $inst]} {
        lappend registers $sink
      }
    }
    if {![llength $registers]} {
      continue
    }
    set late 0.0
    foreach register $registers {
      set late [expr {$late + [arrival $register]}]
    }
    set late [expr {$late / [llength $registers] - $balance + [dict get $offsets $gate]}]
    set worst [expr {max($worst, abs($late))}]
    set excluded [dict create]
    foreach net $nets {
      dict set excluded $net 1
    }
    set pin [unit_pin $gate]
    lappend moves $pin [expr {[arrival $pin] - $late}] $late $excluded
  }

  set candidates [tree_candidates $roots]
  set moved 0
  foreach {pin wanted late excluded} $moves {
    if {abs($late) > 10.0} {
      hang $pin $wanted $candidates $excluded
      incr moved
    }
  }
  puts [format "balance %-14s mean %6.1f ps  worst unit %6.1f ps off  moved %d of %d" \
    [[lindex $roots 0] getName] $balance $worst $moved [llength $gates]]
  return $moved
}

# Buffers left without a load once their branch unit was hung elsewhere,
# the builder's delay chains among them, are removed
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1
          && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  puts "removed $removed idle clock buffers"
}

# Mean clock arrival of the registers below the roots, through clock gates
proc register_mean {roots} {
  set total 0.0
  set count 0
  foreach root $roots {
    lassign [tree_below $root] nets sinks
    foreach sink $sinks {
      set inst [$sink getInst]
      set registers [list $sink]
      if {[is_gate $inst]} {
        lassign [tree_below [[$inst getFirstOutput] getNet]] gated_nets registers
      }
      foreach register $registers {
        set total [expr {$total + [arrival $register]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Roots
# ----------------------------------------------------------------------------

# Each functional clock port enters one gate of its root mux, and the net
# that gate drives is the root of the clock's tree
foreach clock {clk_core clk_d2d} {
  set port_net [[$block findBTerm $clock] getNet]
  set mux_gate [[lindex [$port_net getITerms] 0] getInst]
  set root($clock) [[$mux_gate getFirstOutput] getNet]
  puts "root $clock [$root($clock) getName] at [centre $mux_gate]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Scheduled offsets in ps, early, by regfile clock pin (see the skew schedule)
set schedule {
  u_tracker*/u_counters/u_macro/rclk  20.0
  u_tracker*/u_counters/u_macro/wclk  30.0
}

set gates(clk_core) {}
set gates(clk_d2d)  {}
set macro_gates     {}
set offsets         [dict create]
foreach clock {clk_core clk_d2d} {
  foreach iterm [$root($clock) getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_gate $inst]} {
      continue
    }
    lappend gates($clock) $inst
    dict set offsets $inst 0.0
    set macro [macro_of_gate $inst]
    if {$macro eq ""} {
      continue
    }
    lappend macro_gates $inst
    foreach macro_pin [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$macro_pin getInst] ne $macro} {
        continue
      }
      foreach {pattern offset} $schedule {
        if {[string match $pattern [$macro_pin getName]]} {
          dict set offsets $inst $offset
        }
      }
    }
  }
}

# The netlist's gates are the kit's smallest, and one of them would drive a
# whole branch slowly enough for the builder to delay every free register to
# match. Each gate therefore gets the four-times cell, which has the same pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach clock {clk_core clk_d2d} {
  foreach gate $gates($clock) {
    $gate swapMaster $gate_master
  }
}

# The regfiles' gates stay off the tree while it is built, so that the
# builder sees no macro sink; they are hung on the register tree afterwards
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Three drivers at the root mux, each with one wire to a tap at the centroid
# of its quadrant's sinks
# The trunk wires keep twice the spacing at the minimum width. At twice the
# width (run drt-11) the kit's deck found 12 markers where they ran: widths
# that are an even multiple of the minimum (M4.W.3, M5.W.3, M6.W.3) and a
# bend on M5 (M5.AUX.3, the router's 'Rect Only').
create_ndr -name clock_trunk -width *1 -spacing *2

set root_driver [[$root(clk_core) getFirstOutput] getInst]
lassign [centre $root_driver] root_x root_y

foreach name {sw se nw} {
  set moving($name) {}
}
foreach iterm [$root(clk_core) getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [$iterm getInst]] x y
    lappend moving([quadrant $x $y]) $iterm
  }
}

set tap_nets {}
foreach name {sw se nw} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $moving($name) {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap_x [expr {round($sum_x / [llength $moving($name)])}]
  set tap_y [expr {round($sum_y / [llength $moving($name)])}]

  set driver [odb::dbInst_create $block $buffer clock_trunk_$name]
  set tap    [odb::dbInst_create $block $buffer clock_tap_$name]
  $driver setLocation $root_x $root_y
  $tap    setLocation $tap_x $tap_y
  $driver setPlacementStatus PLACED
  $tap    setPlacementStatus PLACED

  # A net never takes its driver's name: a wire and a cell of one name
  # make the final netlist unreadable to Yosys (first sign-off attempt)
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$name]
  set tap_net   [odb::dbNet_create $block clock_tap_net_$name]
  $trunk_net setSigType CLOCK
  $tap_net   setSigType CLOCK

  [$driver findITerm A] connect $root(clk_core)
  [$driver findITerm Y] connect $trunk_net
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $moving($name) {
    $iterm disconnect
    $iterm connect $tap_net
  }
  assign_ndr -ndr clock_trunk -net clock_trunk_net_$name

  lappend tap_nets $tap_net
  puts [format "tap %s at %.1f %.1f um, %d sinks" $name \
    [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}] [llength $moving($name)]]
}

# ----------------------------------------------------------------------------
# Trees below the taps and the d2d root
# ----------------------------------------------------------------------------

# The builder starts from the clocks it finds, so for its run each tap and
# the d2d root carry a clock of their own in place of the port clocks. The
# trunk above the taps is then left as it is, and every gated branch below
# a tap is built and balanced with its free registers.
delete_clock -all
foreach name {sw se nw} {
  create_clock -name tree_$name -period 1000.0 [get_pins clock_tap_$name/Y]
}
create_clock -name tree_d2d -period 888.9 [get_pins [[$root(clk_d2d) getFirstOutput] getName]]

# The builder's own non-default rule on root nets stops repair later (ODB-0445)
clock_tree_synthesis -buf_list $buffer_name -root_buf $buffer_name \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -apply_ndr none

delete_clock -all

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port delays are referred to the mean register arrival once the tree exists
set ::clock_tree_built 1
source $::env(WEFT_ROOT)/flow/flow.sdc

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# The builder pads each tap's branches with delay buffers by its own delay
# model, which the placement estimate does not follow: in probe td-base
# the free registers of tap se came 31 ps behind its gated
# branch, and the other two taps each took a trunk buffer to follow. Top
# down, a delay buffer whose registers trail the tap's mean by more than
# half a buffer is bypassed.
set buffer_delay 15.0
set bypassed 0
foreach name {sw se nw} net $tap_nets {
  set again 1
  while {$again} {
    set again 0
    set tap_mean [register_mean [list $net]]
    lassign [tree_below $net] nets sinks
    set delays {}
    foreach tree_net $nets {
      set output [$tree_net getFirstOutput]
      if {$output ne "NULL" && [string match *delaybuf_* [[$output getInst] getName]]} {
        lappend delays [list [$output getInst] [arrival [[$output getInst] findITerm A]]]
      }
    }
    set skipped [dict create]
    foreach item [lsort -real -index 1 $delays] {
      set delay [lindex $item 0]
      if {[dict exists $skipped $delay]} {
        continue
      }
      set output_net [[$delay getFirstOutput] getNet]
      if {[catch {register_mean [list $output_net]} below_mean]} {
        continue
      }
      set late [expr {$below_mean - $tap_mean}]
      if {$late <= $buffer_delay / 2} {
        continue
      }
      lassign [tree_below $output_net] below_nets below_sinks
      foreach below_net $below_nets {
        set below_output [$below_net getFirstOutput]
        if {$below_output ne "NULL"} {
          dict set skipped [$below_output getInst] 1
        }
      }
      set input_net [[$delay findITerm A] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      puts [format "tap %s: %s bypassed, its registers %.1f ps behind the tap mean" $name [$delay getName] $late]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output_net
      incr bypassed
      set again 1
    }
    if {$again} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
  }
}
puts "$bypassed delay buffers bypassed"

# Early branches
# The other way round, a clock gate or free-register root whose registers
# lead the tap's mean by more than half a buffer gets buffers in front of
# its clock pin. In probe td-farmid the registers of
# u_tx_write entry[15] led their tap by 31 ps and set the block's
# earliest arrival.
set added 0
foreach name {sw se nw} net $tap_nets {
  set tap_mean [register_mean [list $net]]
  lassign [tree_below $net] nets sinks
  set units {}
  foreach sink $sinks {
    if {[is_gate [$sink getInst]]} {
      lappend units [$sink getInst]
    }
  }
  foreach tree_net $nets {
    set output [$tree_net getFirstOutput]
    if {$output ne "NULL" && [string match clkbuf_regs_* [[$output getInst] getName]]} {
      lappend units [$output getInst]
    }
  }
  foreach unit $units {
    if {[catch {register_mean [list [[$unit getFirstOutput] getNet]]} unit_mean]} {
      continue
    }
    set count [expr {int(round(($tap_mean - $unit_mean) / $buffer_delay))}]
    if {$count <= 0} {
      continue
    }
    set pin [unit_pin $unit]
    lassign [$unit getLocation] unit_x unit_y
    for {set index 0} {$index < $count} {incr index} {
      set delay     [odb::dbInst_create $block $buffer clock_delay_$added]
      set delay_net [odb::dbNet_create $block clock_delay_net_$added]
      $delay_net setSigType CLOCK
      $delay setLocation $unit_x $unit_y
      $delay setPlacementStatus PLACED
      set input_net [$pin getNet]
      $pin disconnect
      [$delay findITerm A] connect $input_net
      [$delay findITerm Y] connect $delay_net
      $pin connect $delay_net
      incr added
    }
    puts [format "tap %s: %s %.1f ps ahead of the tap mean, %d buffers added" $name [$unit getName] \
      [expr {$tap_mean - $unit_mean}] $count]
  }
}
puts "$added delay buffers added"
estimate_parasitics -placement
sta::worst_slack_cmd max

# Late branches
# A clock gate whose registers trail its tap's mean by more than 10 ps is
# hung higher on the tap's tree, on a net about that much earlier. On
# rb-5's tree the beat registers of ingress 0 came 54 ps after the port
# delays' reference register at FF (their gate's leaf wire took 59 ps and
# the gated branch three more levels), so every segment input into them
# took a hold buffer, and the sign-off port skew limit is 50 ps.
foreach round {1 2} {
  set moved 0
  foreach name {sw se nw} net $tap_nets {
    set tap_mean   [register_mean [list $net]]
    set candidates [tree_candidates [list $net]]
    lassign [tree_below $net] nets sinks
    foreach sink $sinks {
      set unit [$sink getInst]
      if {![is_gate $unit] || [macro_of_gate $unit] ne ""} {
        continue
      }
      if {[catch {register_mean [list [[$unit getFirstOutput] getNet]]} unit_mean]} {
        continue
      }
      set late [expr {$unit_mean - $tap_mean}]
      if {$late <= 10.0} {
        continue
      }
      lassign [tree_below [[$unit getFirstOutput] getNet]] own_nets own_sinks
      set excluded [dict create]
      foreach own_net $own_nets {
        dict set excluded $own_net 1
      }
      set pin [unit_pin $unit]
      hang $pin [expr {[arrival $pin] - $late}] $candidates $excluded
      puts [format "tap %s: %s %.1f ps behind the tap mean, hung on %s" $name [$unit getName] $late [[$pin getNet] getName]]
      incr moved
    }
  }
  puts "late branches round $round: $moved gates hung higher"
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ----------------------------------------------------------------------------
# Tap alignment
# ----------------------------------------------------------------------------

# The builder balances each tap's tree alone, so the taps' register means
# differ (place-13: 421.9, 407.7 and 378.4 ps). Early taps get buffers in
# their trunk until every tap sits within half a buffer of the latest. On
# place-13 this gave 52.5 ps of skew and 326.1 ps of insertion, against
# 96.0 and 349.2 ps when each gated branch and register group was hung
# anew by arrival (probes base and tapalign, run record of the rebuild).
set latest_tap 0.0
foreach name {sw se nw} net $tap_nets {
  set tap_time($name) [register_mean [list $net]]
  set latest_tap [expr {max($latest_tap, $tap_time($name))}]
}
foreach name {sw se nw} {
  set tap      [$block findInst clock_tap_$name]
  lassign [$tap getLocation] tap_x tap_y
  set count    [expr {int(round(($latest_tap - $tap_time($name)) / $buffer_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $buffer clock_pad_${name}_$index]
    set net [odb::dbNet_create $block clock_pad_net_${name}_$index]
    $net setSigType CLOCK
    $pad setLocation $tap_x $tap_y
    $pad setPlacementStatus PLACED
    set input [[$tap findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    [$tap findITerm A] connect $net
  }
  puts [format "tap %s mean %.1f ps, %d trunk buffers added" $name $tap_time($name) $count]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# clk_d2d root padding
# ----------------------------------------------------------------------------

# In shift and capture mode both roots pass scan_clk, and the message
# port's paths between its clk_d2d and clk_core registers are timed as
# scan_clk paths. The clk_d2d tree is much shorter than the clk_core tree
# (rb-7's tree stage: the message port's remote_slot_tag, a clk_core
# register fed from clk_d2d registers, was the worst hold endpoint at
# -76.1 ps, and hold repair did not move it). The clk_d2d root therefore
# gets buffers behind its mux gate until its register mean sits within
# half a buffer of the clk_core register mean. In function mode the two
# clocks are asynchronous and the crossings are bounded without clock
# latency, and the message port's port delays follow the tree's mean.
set core_mean [register_mean $tap_nets]
set d2d_mean  [register_mean [list $root(clk_d2d)]]
set d2d_count [expr {int(round(($core_mean - $d2d_mean) / $buffer_delay))}]
set d2d_mux   [[$root(clk_d2d) getFirstOutput] getInst]
lassign [$d2d_mux getLocation] d2d_x d2d_y
set d2d_loads {}
foreach iterm [$root(clk_d2d) getITerms] {
  if {[$iterm isInputSignal]} {
    lappend d2d_loads $iterm
  }
}
set d2d_net $root(clk_d2d)
for {set index 0} {$index < $d2d_count} {incr index} {
  set pad [odb::dbInst_create $block $buffer clock_pad_d2d_$index]
  set net [odb::dbNet_create $block clock_pad_net_d2d_$index]
  $net setSigType CLOCK
  $pad setLocation $d2d_x $d2d_y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $d2d_net
  [$pad findITerm Y] connect $net
  set d2d_net $net
}
if {$d2d_count > 0} {
  foreach iterm $d2d_loads {
    $iterm disconnect
    $iterm connect $d2d_net
  }
}
puts [format "clk_d2d mean %.1f ps against clk_core mean %.1f ps, %d root buffers added" \
  $d2d_mean $core_mean [expr {max($d2d_count, 0)}]]
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "clk_d2d mean after padding %.1f ps" [register_mean [list $root(clk_d2d)]]]

# ----------------------------------------------------------------------------
# Regfile clocks
# ----------------------------------------------------------------------------

# Regfile gates first go where their pin lands near the balance point less
# its offset, taking the gate's own delay as 35 ps, and are then corrected
# on the measured pin arrival
set candidates [tree_candidates $tap_nets]
lassign [tree_below [lindex $tap_nets 0]] nets sinks
set leaf_total 0.0
set leaf_count 0
foreach sink $sinks {
  if {![is_gate [$sink getInst]]} {
    set leaf_total [expr {$leaf_total + [arrival $sink]}]
    incr leaf_count
  }
}
set leaf_time [expr {$leaf_total / $leaf_count}]
foreach gate $macro_gates {
  hang [$gate findITerm CLK] [expr {$leaf_time - 35.0 - [dict get $offsets $gate]}] $candidates
}

# Correction rounds
foreach round {1 2 3} {
  estimate_parasitics -placement
  balance_gates $tap_nets $macro_gates $offsets
}
remove_idle_buffers

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------

# The builder leaves a few leaf buffers far from some of their sinks (in
# place-13's tree, six egress skid registers 100 um from their buffer, 84.7
# ps of slew at TT against sign-off's 60 ps). Sinks more than 40 um from
# the buffer get a buffer of their own, once the tree is legal, because
# legalization moves some leaf buffers out of the macros. The trunk and tap
# nets are left alone, because the repairer's buffers on them undid the tap
# alignment (probe repair60: 100.6 ps of skew). The leaf nets below the
# clk_core taps and below the clk_d2d root are looked at: in so-3 the 16
# receive-port registers of the message port sat 40 um south of their
# clk_d2d leaf buffer (67.2 ps of slew at TT on 15 of them).
set far_limit [expr {40 * $dbu}]
set far_nets  0
set queue     [concat $tap_nets [list $root(clk_d2d)]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver ""
  set far    {}
  set leaf   1
  set sum_x  0.0
  set sum_y  0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set output [$inst getFirstOutput]
    if {[is_buffer $inst] || ([is_gate $inst] && [macro_of_gate $inst] eq "")} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        set leaf 0
      }
      continue
    }
    lappend far $iterm
  }
  if {!$leaf || $driver eq "" || ![is_buffer $driver]} {
    continue
  }
  lassign [centre $driver] driver_x driver_y
  set pins {}
  foreach iterm $far {
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend pins [get_pins [$iterm getName]]
      set far_iterm $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $pins]} {
    continue
  }
  # The buffer goes halfway between the leaf buffer and the far sinks. At
  # their centroid, six such buffers stretched the parent net of
  # g_input[3] posted_clock[2] to 93 um, with 53 ps of wire delay and
  # 161 ps of slew at their inputs (probe td-base); beside the leaf
  # buffer, the far registers saw up to 60.6 ps of slew (probe td-far).
  set location [list [expr {($sum_x / [llength $pins] + $driver_x) / 2 / $dbu}] \
    [expr {($sum_y / [llength $pins] + $driver_y) / 2 / $dbu}]]
  insert_buffer -buffer_cell $buffer_name -load_pins $pins -location $location \
    -buffer_name clock_far_$far_nets -net_name clock_far_net_$far_nets
  # The new buffer is driven from the leaf buffer's own input net, beside
  # the leaf buffer and not behind it, so that its sinks stand as many
  # buffers below the gate or tap as their neighbours. Behind the leaf
  # buffer they came one buffer and one wire later: the two latest
  # registers of so-3 (g_egress[0].beat_skid[256] and [1], 389.1 ps) sat
  # 30 ps behind the next, each on a far-sink buffer of its own. The leaf
  # buffer's input net lies below the same clock gate, so the sinks keep
  # their gating.
  # insert_buffer may number the name that it is given, so the buffer is
  # found as the new driver of a moved sink
  set far_inst NULL
  foreach iterm [[$far_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set far_inst [$iterm getInst]
    }
  }
  if {$far_inst ne "NULL" && ![is_buffer $far_inst]} {
    set far_inst NULL
  }
  set parent   NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  if {$far_inst eq "NULL" || $parent eq "NULL"} {
    utl::error FLW 913 "far-sink buffer of [$net getName] or the input net of [$driver getName] not found"
  }
  foreach iterm [$far_inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $parent
    }
  }
  puts "far clock sinks: [llength $pins] sinks of [$net getName] on [$far_inst getName], driven from [$parent getName]"
  incr far_nets
}
puts "far clock sinks: $far_nets nets given a buffer"
set clock_insts [expr {[llength [$block getInsts]] - $first_insts}]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

proc slack_summary {delay scene} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

set before_setup [slack_summary max slow]
set before_hold  [slack_summary min fast]

# Setup repair is capped: in cts-2 on place-8 it took the worst slack from
# -133 to -36 ps in its first 80 iterations and then spent 700 more, over
# an hour, on the last 36 ps. In cts-3 it reached -21 ps after 118
# iterations and -12 ps after 273 (23 minutes for 300). What the cap
# leaves goes to the ECO stage.
repair_timing_helper -setup -max_iterations 120
write_db $::env(RESULTS_DIR)/4_cts_setup.odb

# Hold repair, the scan chains' new order and the legal tree stage follow in
# flow/cts_hold.tcl, so that a change there does not build the tree again


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk_core clk_d2d} {
  foreach name {all sw se nw} {
    set times($clock,$name) {}
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend times($clock,all) $time
    if {$clock eq "clk_core"} {
      lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
      lappend times($clock,[quadrant $x $y]) $time
    }
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$times($clock,all)] / [llength $times($clock,all)]}]
  set slew($clock) 0.0
  dict for {pin corners} [dict get $latencies $clock] {
    set slew($clock) [expr {max($slew($clock), [get_property $pin slew_max_rise])}]
  }
}

puts "\nClock tree at SS (mean of early and late arrival)"
foreach {clock name} {clk_core all clk_core sw clk_core se clk_core nw clk_d2d all} {
  set list $times($clock,$name)
  set low  [tcl::mathfunc::min {*}$list]
  set high [tcl::mathfunc::max {*}$list]
  puts [format "  %-8s %-4s registers %6d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
    $clock $name [llength $list] $low $high [expr {$high - $low}]]
}
foreach clock {clk_core clk_d2d} {
  puts [format "  %-8s register clock pin slew at most %5.1f ps" $clock $slew($clock)]
}

puts "\nRegfile clock pins at SS against the clk_core register mean"
foreach gate $macro_gates {
  set macro [macro_of_gate $gate]
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if {[$iterm getInst] ne $macro} {
      continue
    }
    set pin  [get_pins [$iterm getName]]
    set time [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow] * 1e12}]
    puts [format "  %-40s offset %6.1f ps early  scheduled %5.1f" [$iterm getName] \
      [expr {$mean(clk_core) - $time}] [dict get $offsets $gate]]
  }
}

set setup [slack_summary max slow]
set hold  [slack_summary min fast]
puts "\nClock buffers and trunk cells  $clock_insts"
puts [format "Setup at SS   wns %7.1f ps  tns %10.1f ps  failing %d  (before repair %.1f, %.1f, %d)" \
  {*}$setup {*}$before_setup]
puts [format "Hold at FF    wns %7.1f ps  tns %10.1f ps  failing %d  (before hold repair)" {*}$hold]
