# ============================================================================
# place.tcl
# Supply connections of cells added in placement
# ============================================================================

# Placement and repair add buffers without supply nets
global_connect
