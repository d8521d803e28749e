# ============================================================================
# eco_names.tcl : net names that a cell also has (sourced by the ECO scripts)
# ============================================================================

# Every net whose name is also an instance's takes the suffix _net, because
# a wire and a cell of one name make the final netlist unreadable to Yosys
# (flow/eco.tcl gives the history). Sourced at the top level of a script
# that has set block.

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 924 "net ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
puts "ECO renamed $renamed nets that shared a name with an instance"
