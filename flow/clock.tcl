# ============================================================================
# clock.tcl
# Port budgets and timing repair after the clock tree
# ============================================================================

# Port delays count from the mean register clock arrival once the tree
# exists, so the constraints are read again before any repair
set ::clock_tree_built 1
read_sdc $::env(CHACHANI_SDC)
estimate_parasitics -placement

# Gated branches are levelled before any repair sees the skew
apply {{} { source $::env(CHACHANI_ROOT)/flow/clock_balance.tcl }}
detailed_placement
estimate_parasitics -placement

# The mean arrival moved with the delay cells, so the port budgets are read
# again
read_sdc $::env(CHACHANI_SDC)

# Setup repair works through the worst fifth of the failing endpoints: it
# went through about 120 endpoints a minute in run 015, which at all 5,880
# would be some 50 minutes. The ECO stage repairs again.
set ::env(TNS_END_PERCENT) 20
repair_timing_helper
detailed_placement
