# ============================================================================
# eco_antenna.tcl
# Antenna repair after the last detailed route, fillers and the routed
# database
# ============================================================================

# The ECO stage's routed database (eco.tcl) is the input. Antennas are
# repaired after the last detailed route, as the route stage repairs them
# after its own: the nets that eco.tcl routed are new to the rule check.
#
# In run 033 the ECO stage's antenna round put 1,242 diodes on 680 nets,
# 212 cells moved to make room for them, and its route held at 100
# violations from its sixth pass, one region on one thread, for over an
# hour. Layer changes were tried first on the same database, and
# repair_antennas -jumper_only after the detailed route inserted no
# jumper on any of the 680 nets, so the repair is by diodes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_1_grt.sdc

set_thread_count $::env(NUM_CORES)
set stage_start [clock seconds]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(CHACHANI_ROOT)/flow/eco_procs.tcl
sram_output_margin

# The router takes the route stage's bound on its passes
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_antenna_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# The ECO's incremental global route ends with the overflow that it
# allows (GRT-0115), and the antenna repair's own global route of the
# diodes' nets then marked their guides congested, on which the router
# stopped before routing anything (DRT-0352, run 028's ECO, also with
# grt::set_allow_congestion). The guides so marked are written again
# unmarked, as the ECO's own global route writes them, and the count is
# logged; the router's own checks judge the result.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}

proc antenna_round {label args} {
  set before [check_antennas]
  puts "antenna: $label, $before nets over the ratio before"
  if {!$before} { return 0 }
  if {[repair_antennas {*}$args]} {
    puts "antenna: [unmark_congested_guides] congested guides written again"
    route_keeping_trunks $::route_args
  }
  puts "antenna: $label done at [expr {[clock seconds] - $::stage_start}] s"
  return 1
}

set rounds 0
while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  incr rounds
  if {![antenna_round "round $rounds"]} break
}

# ============================================================================
# Repair after the diodes
# ============================================================================

# The diodes load their nets and the route moves wires: after one round on
# run 033's database (r033d) the sign-off command read setup -0.261 ns at
# slow and five SRAM data inputs over slew. One repair round of the ECO
# stage follows on the extraction of the antenna route, and a net that its
# route breaks gets one more diode round.
source $::env(CHACHANI_ROOT)/flow/hold_cells.tcl
orfs_write_db $::env(RESULTS_DIR)/5_5_antenna_routed.odb
annotate_routed 5_5_antenna_round $::env(RESULTS_DIR)/5_5_antenna_routed.odb
# In run 037 one diode round after the repair left 2 of 6 nets over the
# ratio, so the rounds after the repair are as many as those before it.
if {[repair_round repair antenna_repair {} $route_args]} {
  set rounds 0
  while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    incr rounds
    if {![antenna_round "after the repair, round $rounds"]} break
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna.log

# The router's new wires are written again too, for the next ECO and the
# GDS
lassign [rewrite_misread_wires] rewritten left
puts "antenna: $rewritten routed wires written again, [llength $left] left as they are"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the extraction, which drops the
# router's patches: written after it in run 017, the layout lost them,
# and the sign-off run found 19,032 wires under the minimum area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# Figures after
# ============================================================================

annotate_routed 5_5_antenna_after
report_figures after
