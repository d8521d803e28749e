# ============================================================================
# grt_probe.tcl : global route of a tree database with another router
# ============================================================================

# Usage: through the flow's run target, with PROBE_ROUTER fastroute or cugr
# and PROBE_STAGE 4_cts or 3_place; writes 5_1_grt_probe.odb for
# scripts/clock_wire_rc.tcl (CHECK_GRT=1)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_STAGE).odb $::env(PROBE_STAGE).sdc
source $::env(WEFT_ROOT)/flow/global_route.tcl

set_thread_count 5
if {$::env(PROBE_ROUTER) eq "cugr"} {
  global_route -use_cugr -verbose
} else {
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/probe_congestion.rpt -congestion_report_iter_step 1
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_probe.odb
