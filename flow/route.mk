# ============================================================================
# route.mk
# Routing settings passed to the flow's route stages
# ============================================================================

# The global route of runs 009 to 012 did not converge, because wires cross
# the SRAM strips where Metal2 and Metal4 are blocked. The first full pass
# keeps its overflow and goes on to detailed routing, which then stops
# after a bounded number of passes with the violations it has left.
GRT_ARGS := -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
DRT_END_ITERATION := 12

# The flow's repair after global routing reroutes its changes incrementally
# without -allow_congestion, and that route did not end in 12 minutes. The
# repair is left to the clock tree stage before and the ECO stage after.
GRT_SKIP_REPAIR := 1
