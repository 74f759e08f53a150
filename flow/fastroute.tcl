# ============================================================================
# fastroute.tcl
# Global routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal1 to Metal4 are blocked over the SRAMs, so all vertical wires share
# Metal2 and Metal4 in the bands, channels and spine. Metal2 keeps a larger
# reserve for pin access, but a smaller one than on an open die, where
# 0.65 was enough (run 008 did not converge with it).
set_global_routing_layer_adjustment Metal2 0.35

# The pin channels' mouths at the spine carry each pair's buses on Metal3
# and Metal5 alone; channel T's overflowed with a reserve of 0.30 (run 014)
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
