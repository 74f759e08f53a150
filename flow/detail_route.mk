# ============================================================================
# detail_route.mk
# Detailed-route settings
# ============================================================================

# Detailed route: up to 20 passes on 14 threads. With 2,890 overflow left
# in the guides, run 015 ended its pass 0 with 85,064 violations and its
# pass 4 with 9,892, and the default of 64 passes could have run for hours
# on violations that no pass can clear. Run 016's guides hold far less
# overflow, and 20 passes bound the stage while leaving the router room to
# converge.
#
# The route stage repairs no antennas. After a round of repair the flow
# routes the whole design again from its first pass (run 015: 34,890
# violations half way through that pass), and each of run 016's first
# three passes took about 11 minutes. The ECO stage repairs antennas
# ahead of its own detailed route, which routes the whole design anyway.
DRT_END_ITERATION := 20
DRT_THREADS := 14
DRT_SKIP_ANTENNA := 1
DRT_ANTENNA_ITERATIONS := 0
