# ============================================================================
# handoff_views.tcl : kit timing views of one corner
# ============================================================================

# Only the chosen corner is loaded, so that no other corner's delays mix
# into a latency or a model arc
proc read_corner_views {corner} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # Releases follow the platform's lists. The kit holds a later SIMPLE RVT
  # view at FF beside them, which the flow does not use.
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach {group release} $releases {
    foreach vt {LVT RVT SLVT} {
      set views [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $views] != 1} {
        error "expected one $corner view of $group $vt, found [llength $views]"
      }
      read_liberty [lindex $views 0]
    }
  }

  # The regfiles have a typical view only, which stands for every corner
  read_liberty $kit/fakeregfile_128x64.lib
  read_liberty $kit/fakeregfile_64x64.lib
}
