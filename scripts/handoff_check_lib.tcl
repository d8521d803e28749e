# ============================================================================
# handoff_check_lib.tcl : shared steps of the hand-off read-backs
# ============================================================================

proc result {ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::env(CHECK_NAME)  $detail"
}

# Ports of the hand-off netlist, bit by bit, read from its declarations
proc netlist_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> way range high low name]} {
      if {$range eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return [lsort $ports]
}
