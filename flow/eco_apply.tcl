# ============================================================================
# eco_apply.tcl : the ECO's threshold-voltage swaps on the routed database
# ============================================================================

# flow/eco.tcl chooses its swaps on its own extraction of the routed block,
# which rewrites the wires of the database it reads and drops the router's
# patch shapes (run so-3: 39,446 V1.M2.EN.2 markers after eco-7). This
# session reads the routed database as the router left it, gives the nets
# the same names as flow/eco.tcl and swaps each listed cell to the listed
# flavour. A swap changes only the threshold-voltage layers, so no cell
# moves and no wire changes; the stage stops on any unknown cell or master,
# on a change of width or on a listed cell that is not where it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(WEFT_ROOT)/flow/eco_names.tcl

set list $::env(RESULTS_DIR)/5_4_eco_swaps.txt
if {![file exists $list]} {
  utl::error FLW 927 "no swap list $list"
}
set handle [open $list]
set lines [split [string trim [read $handle]] \n]
close $handle
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  # Names keep their escaped brackets (register names such as
  # port_hdr\[88\]), so the line is split as text and not as a Tcl list
  if {![regexp {^(\S+) (\S+)$} $line match name master_name]} {
    utl::error FLW 928 "unreadable swap line: $line"
  }
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 929 "swap of an unknown cell or master: $line"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 930 "swap changes the width of $name"
  }
  set location [$inst getLocation]
  $inst swapMaster $master
  if {[$inst getLocation] ne $location} {
    utl::error FLW 931 "swap moved $name"
  }
  incr swapped
}
puts "ECO-APPLY $swapped swaps applied to the routed database"

if {![design_is_routed]} {
  utl::error FLW 923 "the block has unrouted nets after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
