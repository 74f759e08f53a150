# ============================================================================
# global_route.tcl
# Global route that keeps a small overflow
# ============================================================================

# The flow's own stage stops on any overflow, and its incremental routes
# after each repair fail on it as well (GRT-0116). This stage keeps the
# overflow that the congestion iterations leave. Its
# repair of the design rules with global-route parasitics went through
# about 1,000 of 86,719 nets a minute (run 015), so timing repair is left
# to the ECO stage on the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas. Each round reroutes every net it touches with the overflow
# kept, and the first round of run 015 had not ended after 13 minutes
# (1,428 diodes, 7,679 nets), so route.mk may set no round here.
if {$::env(MAX_REPAIR_ANTENNAS_ITER_GRT) > 0} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
