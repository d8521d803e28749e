# ============================================================================
# offset_slack.tcl : slack of the paths that the skew schedule's offsets serve
# ============================================================================

# A report for the skew schedule, not a check: it prints the worst setup
# and hold slack of the paths of each scheduled offset at one corner.
# One corner is loaded a session, so that no other corner's latency mixes in.
#
# Usage: OFFSET_ODB=... OFFSET_SDC=... OFFSET_SPEF=... OFFSET_CORNER=SS|FF \
#          openroad -no_init -exit scripts/offset_slack.tcl
# Every line of the result starts with OFFSET; a path group without a path
# prints "none", and a missing input stops the script with an error.

set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(OFFSET_CORNER)
if {$corner ni {SS FF}} {
  error "OFFSET_CORNER must be SS or FF, not $corner"
}
# The views that the platform's corner lists name, by date: the kit also
# ships a later SIMPLE RVT FF view (250407), which the flow does not read
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set views [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $views] != 1} {
      error "expected one $corner view of $group $vt, found [llength $views]"
    }
    read_liberty [lindex $views 0]
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(OFFSET_ODB)
read_sdc $::env(OFFSET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OFFSET_SPEF)

# Paths of each offset: the read offset serves the row read out of the
# macro and costs the read address, the write offset serves the write
# port's inputs
set groups {
  tracker_read          from {u_tracker*/u_counters/u_macro/rclk}
  tracker_read_address  to   {u_tracker*/u_counters/u_macro/raddr_in*}
  tracker_write         to   {u_tracker*/u_counters/u_macro/wdata_in* u_tracker*/u_counters/u_macro/waddr_in*
                              u_tracker*/u_counters/u_macro/wen_in}
}

foreach {name direction patterns} $groups {
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    error "offset $name: no pin matches $patterns"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -$direction $pins -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "OFFSET $name $corner $delay none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "OFFSET %s %s %s %.1f ps %s -> %s" $name $corner $delay \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
