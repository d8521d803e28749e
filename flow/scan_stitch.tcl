# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set ::scan_block      [ord::get_db_block]
set ::scan_chains     8
set ::scan_test_clock scan_clk

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc ::scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Ports reached backwards from a net through any logic, a few levels deep
proc ::scan_ports_behind {net depth} {
  set driver [::scan_driver $net]
  if {$driver eq "NULL"} {
    set ports {}
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    return $ports
  }
  if {$depth == 0} {
    return {}
  }
  set ports {}
  foreach iterm [::scan_inputs [$driver getInst]] {
    lappend ports {*}[::scan_ports_behind [$iterm getNet] [expr {$depth - 1}]]
  }
  return [lsort -unique $ports]
}

# Clock domain of a clock net: back through clock gates and single-input
# cells to a port, or to the root mux, whose functional clock port names it
proc ::scan_domain_of {clock_net} {
  set net $clock_net
  set path {}
  while 1 {
    set key [$net getName]
    if {[info exists ::scan_domain($key)]} {
      set domain $::scan_domain($key)
      break
    }
    lappend path $key
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      set ports [::scan_ports_behind $net 0]
      if {[llength $ports] != 1} {
        error "scan_stitch: clock net $key has no driver and no single port"
      }
      set domain [lindex $ports 0]
      break
    }
    set inst   [$driver getInst]
    set inputs [::scan_inputs $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set domain [::scan_root_domain $inst]
      break
    }
  }
  foreach key $path {
    set ::scan_domain($key) $domain
  }
  return $domain
}

proc ::scan_root_domain {inst} {
  set functional {}
  foreach port [::scan_ports_behind [[::scan_driver_output $inst] getNet] 6] {
    if {$port in $::scan_clock_ports && $port ne $::scan_test_clock} {
      lappend functional $port
    }
  }
  if {[llength $functional] != 1} {
    error "scan_stitch: clock root [$inst getName] reaches clock ports {$functional}"
  }
  return [lindex $functional 0]
}

proc ::scan_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_stitch: [$inst getName] has no output"
}

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

set ::scan_clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::scan_clock_ports [get_full_name $source]
  }
}
if {$::scan_test_clock ni $::scan_clock_ports} {
  error "scan_stitch: no clock is defined on $::scan_test_clock"
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

array unset ::scan_domain
array unset ::scan_members
set ::scan_position [dict create]
foreach inst [$::scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $master_name]} {
    error "scan_stitch: [$inst getName] is a $master_name, not a scan flop"
  }
  if {![::scan_is_flop $inst]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set domain [::scan_domain_of $clock_net]
  if {$domain eq $::scan_test_clock} {
    error "scan_stitch: [$inst getName] runs on $::scan_test_clock alone"
  }
  set box [$inst getBBox]
  lappend ::scan_members($domain) [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ::scan_domains [lsort [array names ::scan_members]]

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A synchronizer flop whose D does not come from a flop of its own
# synchronizer is a first stage, and no chain may end on one
proc ::scan_fed_by_module {net module depth} {
  set driver [::scan_driver $net]
  if {$driver eq "NULL" || $depth == 0} {
    return 0
  }
  set inst [$driver getInst]
  if {[::scan_is_flop $inst]} {
    return [expr {[$inst getModule] eq $module}]
  }
  set inputs [::scan_inputs $inst]
  if {[llength $inputs] != 1} {
    return 0
  }
  return [::scan_fed_by_module [[lindex $inputs 0] getNet] $module [expr {$depth - 1}]]
}

array unset ::scan_first_stage
foreach module [$::scan_block getModules] {
  if {![regexp {^weft_(reset_)?sync} [$module getName]]} {
    continue
  }
  foreach inst [$module getInsts] {
    if {[::scan_is_flop $inst]
        && ![::scan_fed_by_module [[$inst findITerm D] getNet] $module 4]} {
      set ::scan_first_stage([$inst getName]) 1
    }
  }
}
puts "scan_stitch: [array size ::scan_first_stage] synchronizer first stages"

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest
foreach domain $::scan_domains {
  set ::scan_count($domain) 1
}
for {set chain [llength $::scan_domains]} {$chain < $::scan_chains} {incr chain} {
  set longest ""
  set longest_length -1
  foreach domain $::scan_domains {
    set flops  [llength $::scan_members($domain)]
    set length [expr {($flops + $::scan_count($domain) - 1) / $::scan_count($domain)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr ::scan_count($longest)
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

# Stripes about as high as the mean spacing of the domain's flops, walked
# east and west in turn, so that each hop stays short
proc ::scan_serpentine {members} {
  set x_low  [lindex [lsort -integer -index 1 $members] 0 1]
  set x_high [lindex [lsort -integer -index 1 $members] end 1]
  set y_low  [lindex [lsort -integer -index 2 $members] 0 2]
  set y_high [lindex [lsort -integer -index 2 $members] end 2]
  set area   [expr {double($x_high - $x_low + 1) * ($y_high - $y_low + 1)}]
  set stripe [expr {max(1, int(sqrt(2.0 * $area / [llength $members])))}]

  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {($y - $y_low) / $stripe}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $member]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set ::scan_list {}
foreach domain $::scan_domains {
  set order  [::scan_serpentine $::scan_members($domain)]
  set flops  [llength $order]
  set chains $::scan_count($domain)
  set start  0
  for {set part 0} {$part < $chains} {incr part} {
    set length [expr {$flops / $chains + ($part < $flops % $chains)}]
    set chain  [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Move the last flop that is no first stage to the tail
    set tail [expr {[llength $chain] - 1}]
    set last $tail
    while {$last >= 0 && [info exists ::scan_first_stage([[lindex $chain $last 0] getName])]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan_stitch: a $domain chain holds first stages only"
    }
    if {$last != $tail} {
      set moved [lindex $chain $last]
      set chain [lreplace $chain $last $last]
      lappend chain $moved
    }
    lappend ::scan_list [list $domain $chain]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc ::scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set ::scan_report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $::scan_report [format "# %-5s %-8s %-8s %s" chain domain position flop]

set index 0
foreach entry $::scan_list {
  lassign $entry domain chain

  # Chain input
  set input_port [$::scan_block findBTerm "scan_in\[$index\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "scan_in\[$index\]"]
    $input_port connect $net
  }

  # Flop to flop
  set wire 0
  set previous ""
  set position 0
  foreach member $chain {
    lassign $member inst x y
    [$inst findITerm SI] connect $net
    set net [::scan_output_net $inst]
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    set previous $member
    puts $::scan_report [format "  %-5d %-8s %-8d %s" $index $domain $position [$inst getName]]
    incr position
  }

  # Chain output, which replaces the tie cell on scan_out
  set output_port [$::scan_block findBTerm "scan_out\[$index\]"]
  set port_net [$output_port getNet]
  if {$port_net ne "NULL"} {
    set tie [::scan_driver $port_net]
    if {$tie ne "NULL"} {
      set tie_inst [$tie getInst]
      if {[llength [::scan_inputs $tie_inst]] != 0 || [llength [$port_net getITerms]] != 1} {
        error "scan_stitch: scan_out\[$index\] is driven by [$tie_inst getName], not by a tie cell alone"
      }
      odb::dbInst_destroy $tie_inst
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $port_net
    }
    odb::dbNet_destroy $net
  } else {
    $output_port connect $net
  }

  set dbu  [$::scan_block getDbUnitsPerMicron]
  set head [[lindex $chain 0 0] getName]
  set tail [[lindex $chain end 0] getName]
  puts [format "scan_stitch: chain %d %-8s %5d flops %8.0f um head %s tail %s" \
    $index $domain [llength $chain] [expr {double($wire) / $dbu}] $head $tail]
  incr index
}

close $::scan_report
