# ============================================================================
# scan_insert.tcl : swap every flop to its scan twin
# ============================================================================

set ::scan_block [ord::get_db_block]
set ::scan_db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set ::scan_enable_port [$::scan_block findBTerm scan_en]
if {$::scan_enable_port eq "NULL"} {
  error "scan_insert: the block has no port scan_en"
}
set ::scan_enable_net [$::scan_enable_port getNet]
if {$::scan_enable_net eq "NULL"} {
  set ::scan_enable_net [odb::dbNet_create $::scan_block scan_en]
  $::scan_enable_port connect $::scan_enable_net
}

# ----------------------------------------------------------------------------
# Flop list
# ----------------------------------------------------------------------------

# A flop without a scan twin is an error, never a silent skip, because it
# would leave a register outside every chain
set ::scan_flops  {}
set ::scan_counts [dict create]
foreach inst [$::scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    lappend ::scan_flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^SDFH} $master_name]} {
    dict incr ::scan_counts already
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name]} {
    error "scan_insert: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its
# own name and module with D, CLK, QN and the supplies carried over
foreach entry $::scan_flops {
  lassign $entry inst scan_name
  set scan_master [$::scan_db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_insert: the library has no $scan_name"
  }

  set name     [$inst getName]
  set module   [$inst getModule]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set pins     {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::scan_block $scan_master $name 0 $module]
  foreach {pin net} $pins {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_insert: $scan_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $::scan_enable_net

  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  dict incr ::scan_counts $scan_name
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "scan_insert: [llength $::scan_flops] flops swapped, SE on scan_en"
dict for {master count} $::scan_counts {
  puts [format "scan_insert: %-24s %6d" $master $count]
}
