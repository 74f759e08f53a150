# ============================================================================
# detail_route.mk
# Detailed-route settings
# ============================================================================

# Detailed route: four passes, then one round of antenna repair, on 14
# threads. With overflow left in the guides the first pass of run 015 ended
# with 85,064 violations after 12 minutes on 8 threads, and the default of
# 64 passes could run for hours on violations that no pass can clear.
DRT_END_ITERATION := 4
DRT_THREADS := 14
DRT_SKIP_ANTENNA := 0
DRT_ANTENNA_ITERATIONS := 1
