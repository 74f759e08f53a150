# ============================================================================
# eco.tcl
# Timing repair and incremental route on the routed database
# ============================================================================

# The session starts in shift mode, with the constraints that the global
# route stage copied beside its database, and repairs shift hold first; it
# then takes the functional constraints for the design-rule, setup and
# hold repair. On run 028's routed database the sign-off command read
# shift hold at -1.014 ns (rmii_crs_dv[6] into its capture register,
# which test mode clocks from clk_core) where the global route stage's
# shift session had left -0.06 ns on estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt_shift.sdc

# The kit setup asks for eight threads, and the stage runs on NUM_CORES
set_thread_count $::env(NUM_CORES)
set stage_start [clock seconds]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# rst_n keeps the functional bound of one core period while shift hold is
# repaired, as in the global route stage's shift session
set_input_delay -clock clk_core -max 0.0 [get_ports rst_n]
set_max_delay 8.6957 -ignore_clock_latency -from [get_ports rst_n]

# ============================================================================
# Parasitics and figures
# ============================================================================

source $::env(CHACHANI_ROOT)/flow/eco_procs.tcl

annotate_routed 5_4_eco_before $::env(RESULTS_DIR)/5_3_fillcell.odb
report_figures shift_before

# ============================================================================
# Repair
# ============================================================================

remove_fillers

# The legalizer's grid is built here, since insert_buffer places each new
# cell through it and stopped on an unbuilt grid (signal 8 in
# pointOffMacro)
check_placement
set nets_before [net_signatures]
set cells_before [cell_places]

# The global router takes the route stage's guides, and the overflow
# that the route stage left is kept, as there
global_route -start_incremental -allow_congestion -congestion_iterations 15
if {![grt::have_routes]} { error "eco: no global route in the database" }

# Each net that the resizer changes gets a Steiner-tree estimate with the
# flow's fitted layer RC, while every other net keeps the extracted
# parasitics. Without a source the changed nets are timed by wire load
# (EST-0027) and no rebuffering can be built (RSZ-0075). The global-route
# source stopped on a guide that did not reach every pin of its net
# (RSZ-0074).
est::set_parasitics_src placement

# Shift hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 2000
scan_hold_delay_cells $::env(HOLD_SLACK_MARGIN) eco_shift_hold
report_figures shift_after

# The shift constraints are taken off (the tester's port delays on
# clk_core, the rst_n guard) and the functional ones read on top: their
# clocks replace clk_core's shift period, and their case analysis and the
# flow's release of scan_en and test_mode replace shift's
unset_input_delay -clock [get_clocks clk_core] [all_inputs]
unset_output_delay -clock [get_clocks clk_core] [all_outputs]
unset_path_exceptions -from [get_ports rst_n]
read_sdc $::env(CHACHANI_SDC)
set_propagated_clock [all_clocks]
sram_output_margin
report_figures func_before

# Port registers of clk_rmii later than their mean by over 0.45 ns (the
# bound is 0.6 ns) get their branch's weak buffers resized, ahead of the
# timing repair, which then sees the new arrivals. The arrivals are read
# with the functional mode's case analysis, which the flow's constraints
# otherwise leave free.
source $::env(CHACHANI_ROOT)/flow/port_skew.tcl
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set skew_resized [late_port_branches clk_rmii [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}] \
  [get_ports {rmii_txd[*] rmii_tx_en[*]}] 0.45 sg13g2_buf_16]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The hold repair's incremental route leaves the global-route source
# behind it, on which the design-rule repair stopped at a net whose guide
# missed a pin (RSZ-0074, run 028's ECO): the placement source is set again
est::set_parasitics_src placement

# Design rules first, then every failing setup endpoint and every hold
# endpoint. Buffers stay: removing one merges two routed nets, and the
# global router's callback then crashed on the merged net (signal 11 in
# removeNet). Nets over the fanout limit only by their antenna diodes are
# held from the design-rule repair (hold_diode_fanout).
set diode_held [hold_diode_fanout]
repair_design_helper
foreach net $diode_held {
  $net setDoNotTouch 0
}

# SRAM inputs over 0.52 ns at slow get a buffer at the pin. The fast
# corner reads 0.63 to 0.67 times the slow slew there and the typical one
# 0.78 times (sign-off's timing of run 029), against limits of 0.38 and
# 0.476 ns, so 0.52 ns at slow keeps both.
sram_pin_buffers 0.52 eco_sram
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Delay cells ahead of the endpoints that the hold repair leaves
source $::env(CHACHANI_ROOT)/flow/hold_cells.tcl
hold_delay_cells $::env(HOLD_SLACK_MARGIN) eco_hold
report_worst_slack -min
report_tns -min
puts "eco: repair done at [expr {[clock seconds] - $stage_start}] s"

# ============================================================================
# Legalization and route
# ============================================================================

# The router takes the route stage's bound on its passes
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
legalize_and_route $cells_before $nets_before $skew_resized $route_args

# ============================================================================
# Further rounds
# ============================================================================

# The repair times the nets that it changes on Steiner estimates, and
# their new routes can come out far longer: in run 029, 33 of them by
# half and more, and setup read -2.34 ns after a repair to +0.005 ns. The
# routed database is extracted again and the design rules, the SRAM pins,
# setup and hold are repaired once more on the new wires, which changes
# far fewer nets, up to ECO_ROUNDS rounds in all, until nothing is left.
# The SRAM pins are repaired in every round, since bank 5's A_DOUT[59]
# went over its capacitance limit in run 031's second round.
set round 1
while {$round < $::env(ECO_ROUNDS)} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  annotate_routed 5_4_eco_round $::env(RESULTS_DIR)/5_4_eco_routed.odb
  incr round
  if {![repair_round round${round} eco_round${round} $skew_resized $route_args]} break
}

# The routed database is the stage's output. Antennas, fillers and the
# final extraction follow in a stage of their own (eco_antenna.tcl), so
# that a change there starts from this database: in run 033 the antenna
# round's route held on one region for over an hour, and the three repair
# rounds ahead of it had taken two hours.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
puts "eco: repair rounds done at [expr {[clock seconds] - $stage_start}] s"
