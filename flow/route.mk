# ============================================================================
# route.mk
# Global-route settings
# ============================================================================

# The flow's own global-route stage stops on any overflow, and the route
# of run 015 stalled at about 2,800 overflow from its tenth congestion
# iteration on, at the mouth of channel T and the clock root beside it.
# The project's own stage (flow/global_route.tcl) keeps what the
# iterations leave. It repairs no antennas: with the overflow kept, one
# round's reroutes ran for more than 13 minutes.
GRT_ARGS := -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
GRT_ANTENNA_ITERATIONS := 0
