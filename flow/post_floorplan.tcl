# ============================================================================
# post_floorplan.tcl
# Scan cells ahead of the power grid
# ============================================================================

source $::env(CHACHANI_ROOT)/flow/scan_replace.tcl
