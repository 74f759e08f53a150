# ============================================================================
# global_place.tcl
# Clock root, scan chains and supplies after placement
# ============================================================================

# Each script runs in a scope of its own, because both set block and dbu.
# Chains are stitched once flops have places, ahead of placement repair,
# which then buffers the long shift nets.
apply {{} { source $::env(CHACHANI_ROOT)/flow/clock_root.tcl }}
apply {{} { source $::env(CHACHANI_ROOT)/flow/scan_stitch.tcl }}

global_connect
