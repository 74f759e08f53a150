# ============================================================================
# route.mk
# Routing settings passed to the flow's route stages
# ============================================================================

# Global route: the flow's own stage, with its repair after routing, its
# antenna repair and its incremental routes. It stops on any overflow
# left after the congestion iterations.
GRT_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Its setup repair works through the worst fifth of the failing endpoints,
# as the tree stage's does (flow/clock.tcl)
GRT_TNS_END_PERCENT := 20

# Detailed route: the flow's default passes, then antenna repair
DRT_END_ITERATION := 64
DRT_SKIP_ANTENNA := 0
