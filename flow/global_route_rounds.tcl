# ============================================================================
# global_route_rounds.tcl
# Setup repair rounds and hold repair on the global-routed database
# ============================================================================

# Legalization and the incremental route after the stage's repair move
# cells and wires once more, so setup reads worse than the repair left it
# (run 023: -0.05 ns at the end of the repair, -0.80 ns after the route).
# Rounds of the same repair go on while setup fails, three at most, in a
# session of their own on the stage's database. Each repairs as the stage
# does, with only legalization inside the incremental route: rounds that
# repaired inside the incremental route stopped with GRT-0228 (edge usage
# 65,535) on run 024's tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -global_routing
set ::env(TNS_END_PERCENT) 100
for {set round 1} {$round <= 3} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "global route: worst setup slack $worst ns before round $round"
  if {$worst >= 0} break
  repair_design_helper
  repair_timing_helper -setup -max_iterations 1000
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_round_$round.rpt
  estimate_parasitics -global_routing
}

# Hold, once setup is repaired. With run 023's tree the hold repair here
# had not converged after 25 minutes (1,578 endpoints at -1.48 ns); on
# run 027's tree it took 23 seconds from -0.75 ns (585 endpoints) to
# -0.09 ns. What it leaves gets delay cells where setup allows, so that
# the detailed route takes them in and the ECO stage has little to do.
source $::env(CHACHANI_ROOT)/flow/hold_cells.tcl
repair_timing_helper -hold -max_iterations 1000
hold_delay_cells $::env(HOLD_SLACK_MARGIN) grt_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/global_route_drv.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
  > $::env(REPORTS_DIR)/global_route_ends.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
