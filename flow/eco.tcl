# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(CHACHANI_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slack before
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# Net signature: the places of the pins it joins
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ============================================================================
# Repair
# ============================================================================

set before [net_signatures]
remove_fillers
global_route -start_incremental

# Setup repair takes the worst fifth of the failing endpoints, as the
# earlier stages do; hold repair takes every one
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -repair_tns 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# Wires of every net whose pins changed or moved are removed, so that the
# router rebuilds them instead of keeping stale segments
set touched 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets changed"

# The route keeps the global route's few overflowed edges, as the route
# stage does (run 016: GRT-0116 without -allow_congestion)
global_route -end_incremental -allow_congestion

# Antennas: the route stage repairs none, since its detailed route would
# start again from the first pass, and this stage routes in detail anyway
repair_antennas -iterations 1
check_placement

# The antenna repair's reroute leaves the guides marked congested, on
# which the detailed router stops (DRT-0352, run 016), so the design is
# routed globally once more with the overflow kept. The router then
# started its pin access in run 016; no pass has ended yet.
global_route -allow_congestion -congestion_iterations 15

# The router takes the route stage's bound on its passes
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ============================================================================
# Slack after
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
