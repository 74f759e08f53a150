# ============================================================================
# set_rc.tcl
# Wire RC fitted to slow-corner extraction
# ============================================================================

# Layer values are fitted to the slow-corner SPEF of run 017 against the
# routed length on each layer, and serve the global-route estimate.
# Signals never route on Metal1, so it takes the Metal2 values.
#
# The fitted capacitance is the nominal rules' (0.195 fF/um over 553
# sampled signal nets of run 028's routed database). Sign-off times the
# slow corner with 12% more wire capacitance and the fast corner with 12%
# less, the spread of the kit's other rule sets, so each corner takes its
# own scale here; the flow's stages had timed both corners at nominal.
set cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]
set rc_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list slow]}]

proc corner_rc {command corners scale args} {
  set options [lrange $args 0 end-1]
  set capacitance [lindex $args end]
  foreach corner $corners {
    if {![dict exists $scale $corner]} { error "set_rc: no capacitance scale for corner $corner" }
    set value [expr {$capacitance * [dict get $scale $corner]}]
    $command -corner $corner {*}$options -capacitance $value
  }
}

# Routing layers
corner_rc set_layer_rc $rc_corners $cap_scale -layer Metal1 -resistance 4.36E-04 1.59E-04
corner_rc set_layer_rc $rc_corners $cap_scale -layer Metal2 -resistance 4.36E-04 1.59E-04
corner_rc set_layer_rc $rc_corners $cap_scale -layer Metal3 -resistance 4.40E-04 1.98E-04
corner_rc set_layer_rc $rc_corners $cap_scale -layer Metal4 -resistance 4.38E-04 1.90E-04
corner_rc set_layer_rc $rc_corners $cap_scale -layer Metal5 -resistance 4.40E-04 2.03E-04

# Vias
set_layer_rc -via Via1    -resistance 2.01E-02
set_layer_rc -via Via2    -resistance 2.01E-02
set_layer_rc -via Via3    -resistance 2.01E-02
set_layer_rc -via Via4    -resistance 2.01E-02

# TopVia values are the platform's, since no signal reaches the top metals
set_layer_rc -via TopVia1 -resistance 4.00E-04
set_layer_rc -via TopVia2 -resistance 2.20E-04

# Placement estimate
# The signal values take the extracted 0.196 fF/um and 0.44 ohm/um, with
# pin vias, over a detour of 1.15 on the Steiner length. Nets routed over
# 300 um came out 1.33 times their Steiner length in run 017, but that
# factor overstated shorter nets by about 25%, and each overstated net
# costs repair area. The global-route estimate follows each net's own
# route and takes the layer values above.
corner_rc set_wire_rc $rc_corners $cap_scale -signal -resistance 0.95E-03 2.26E-04
corner_rc set_wire_rc $rc_corners $cap_scale -clock -resistance 1.18E-03 2.12E-04
