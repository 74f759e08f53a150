# ============================================================================
# route.mk
# Routing settings passed to the flow's route stages
# ============================================================================

# The global route of runs 009 to 012 did not converge, because wires cross
# the SRAM strips where Metal2 and Metal4 are blocked. The first full pass
# keeps its overflow and goes on to detailed routing, which then stops
# after three passes with the violations it has left.
GRT_ARGS := -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
DRT_END_ITERATION := 3


# No antenna repair after detailed routing in the first full pass: each
# round routes every violation of the die again, which this pass cannot
# afford. The antenna check stands open.
DRT_SKIP_ANTENNA := 1
