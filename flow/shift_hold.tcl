# ============================================================================
# shift_hold.tcl
# Shift-mode hold repair on the global-routed database
# ============================================================================

# The stage's own repairs see only the functional constraints. In shift
# mode the scan inputs and the other ports reach their registers with no
# input delay while the clk_core insertion is about 3.5 ns, and the scan
# paths between gated domains take the branches' skew, so this session
# loads the shift constraints alone. It comes before the functional
# repair rounds, which take up the setup that its legalization costs (on
# run 027's database, -0.99 ns at u_qm.read1_cell without the rounds).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# rst_n shares its first buffers with the functional reset paths, whose
# bound of one core period left 0.12 ns in run 027, and the repair took
# 3.5 ns of it there when it delayed rst_n freely. The same bound is
# therefore set on rst_n for this session alone, from its pin, so that
# the repair protects it as setup.
set_input_delay -clock clk_core -max 0.0 [get_ports rst_n]
set_max_delay 8.6957 -ignore_clock_latency -from [get_ports rst_n]

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 2000

# The delay cells go in once the repair's buffers are legal, since
# insert_buffer places each cell through the legalizer's grid (signal 8
# in pointOffMacro without it)
global_route -start_incremental
detailed_placement
source $::env(CHACHANI_ROOT)/flow/eco_procs.tcl
scan_hold_delay_cells $::env(HOLD_SLACK_MARGIN) grt_shift_hold
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_shift.rpt
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
