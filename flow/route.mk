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
#
# Run 023's route still lost overflow at its fifteenth iteration (3,891 at
# the fifth, 312 at the tenth, 150 at the fifteenth, all on a few strips),
# so the iterations go on to 30.
GRT_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
GRT_ANTENNA_ITERATIONS := 0
