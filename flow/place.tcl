# ============================================================================
# place.tcl
# Supply connections of cells added in placement
# ============================================================================

# Timing-driven placement adds repair buffers without supply nets
global_connect
