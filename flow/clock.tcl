# ============================================================================
# clock.tcl
# Timing repair after the clock tree
# ============================================================================

# The constraints are read again, because the chain heads and scan-out muxes
# that they find from the design were stitched after the stage's own copy
# was written
set ::clock_tree_built 1
read_sdc $::env(CHACHANI_SDC)
estimate_parasitics -placement

# Fanout limit on the tree builder's SPI tree, and branch arrivals for the
# log
apply {{} { source $::env(CHACHANI_ROOT)/flow/clock_balance.tcl }}
detailed_placement
estimate_parasitics -placement

# Design repair for the enable nets
# The copies of a leaf gate share its enable net, which the placement's
# repair never saw: in run 022 one sg13g2_nor3_1 drove nine copies with
# a 2.56 ns slew, and the library's setup time at that slew (0.62 ns)
# made the worst endpoints of the stage. The registers gathered at the
# trunk's end have new wires as well.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Setup repair over every failing endpoint, without rebuffering. Its
# buffer move laid chains of 30 to 40 sg13g2_buf_1 into enable and
# reset paths of a few tens of um, which the stage then ended with at up
# to -1.6 ns (run 022 and a trial on its placement).
set ::env(TNS_END_PERCENT) 100
repair_timing_helper -sequence "unbuffer,sizeup,swap,clone,split"
detailed_placement
