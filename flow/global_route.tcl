# ============================================================================
# global_route.tcl
# Global route and repair on its parasitics
# ============================================================================

# The flow's own stage stops on any overflow, and its incremental routes
# after each repair fail on it as well (GRT-0116), so this stage keeps the
# overflow that the congestion iterations leave and routes incrementally
# with -allow_congestion.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Only the trunk chains keep their wide rule. The router drops a rule net
# by net where it meets congestion and then starts its overflow iterations
# again (GRT-0273): run 020's tree stage had put it on 236 trunk, fanout
# and branch nets, and the route had restarted three times after 40
# minutes.
set narrowed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[regexp {_trunk_[0-9_]+net$} [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr narrowed
}
puts "global route: $narrowed clock nets back on the default rule"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The resizer reroutes the nets it changes as it goes. Legalization then
# moves cells, whose nets are routed again incrementally.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Each move is routed again at once, so the repair takes about a minute
# for every 75 iterations (run 019) and is bounded at 2,000. Hold is left
# to the ECO stage, on the routed parasitics: hold moves are routed again
# one by one too, and run 023's hold repair here had reached 710
# iterations after 25 minutes, slowing to 12 a minute with its worst
# endpoint unchanged, while -max_iterations bounds only the setup repair.
estimate_parasitics -global_routing
set ::env(TNS_END_PERCENT) 100
repair_timing_helper -setup -max_iterations 2000
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
