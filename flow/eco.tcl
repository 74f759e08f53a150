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
# Parasitics of every corner
# ============================================================================

# One extraction, read back into each corner by name. In run 016 the
# extraction annotated with both corners loaded saw only six failing
# setup endpoints where the hand-off view's SPEF, read into the slow
# corner alone, gave -10.52 ns.
proc annotate_routed {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} { error "eco: no parasitics extracted" }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "eco: $stem, corners $::env(CORNERS)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

annotate_routed 5_4_eco_before

# Net signature: the places and cells of the pins it joins, so that a net
# on a resized cell counts as changed too
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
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

# Design rules first: no stage before this one saw routed wire, and in
# run 016b single-strength gates drove 200 to 300 fF of it, with slews of
# up to 17.64 ns. Setup repair then takes the worst fifth of the failing
# endpoints, as the earlier stages do; hold repair takes every one.
repair_design_helper
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -repair_tns 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# A global route of the repaired design serves the antenna repair. It
# routes the whole design, keeping the few overflowed edges as the route
# stage does (run 016: GRT-0116 without -allow_congestion): an
# incremental route of the 13,133 changed nets was still in its maze
# route after 40 minutes in run 017, where the full route takes about
# three.
global_route -allow_congestion -congestion_iterations 15

# Antennas: the route stage repairs none, since its detailed route would
# start again from the first pass, and this stage routes in detail anyway
repair_antennas -iterations 1
check_placement

# Nets whose pins changed, moved or changed cell, the antenna repair's
# diodes and legalization included, are counted. Every wire is then
# removed, and the detailed router routes the design anew on the new
# guides. Kept wires stopped it in its first pass in run 017: with only
# the changed nets' wires removed, on segments that it read as neither
# horizontal nor vertical at the pad pins (DRT-1010), though no such
# segment was in the database, and with the pad nets' wires removed as
# well, on 24 other nets in the core.
set touched 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr touched
}
puts "eco: $touched nets changed"

set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

# The antenna repair's reroute leaves the guides marked congested, on
# which the detailed router stops (DRT-0352, run 016), so the design is
# routed globally once more with the overflow kept
global_route -allow_congestion -congestion_iterations 15
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_guides.odb

# The router takes the route stage's bound on its passes
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the extraction, which drops the
# router's patches: written after it in run 017, the layout lost them,
# and the sign-off run found 19,032 wires under the minimum area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# Slack after
# ============================================================================

annotate_routed 5_4_eco_after
file delete $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco_after.spef
