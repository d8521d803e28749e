# ============================================================================
# grt_probe.tcl : global route of a tree database with another router
# ============================================================================

# Usage: through the flow's run target, with PROBE_ROUTER fastroute or cugr
# and PROBE_STAGE 4_cts or 3_place; writes 5_1_grt_probe.odb for
# scripts/clock_wire_rc.tcl (CHECK_GRT=1). PROBE_CLOCK_LAYERS (for example
# M5-M7) keeps the clock nets on those layers; PROBE_THREADS defaults to 5.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_STAGE).odb $::env(PROBE_STAGE).sdc
source $::env(WEFT_ROOT)/flow/global_route.tcl

if {[info exists ::env(PROBE_CLOCK_LAYERS)] && $::env(PROBE_CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(PROBE_CLOCK_LAYERS)
  puts "PROBE clock nets on $::env(PROBE_CLOCK_LAYERS)"
}

set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 5}]
if {$::env(PROBE_ROUTER) eq "cugr"} {
  global_route -use_cugr -verbose
} else {
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/probe_congestion.rpt -congestion_report_iter_step 1
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_probe.odb
