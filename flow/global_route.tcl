# ============================================================================
# global_route.tcl
# Global route that keeps its overflow
# ============================================================================

# The flow's own global-route stage ends with an incremental route that
# fails on any overflow (GRT-0116), so the first full pass runs the route
# itself and leaves repair to the clock tree and ECO stages and antenna
# repair to detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
