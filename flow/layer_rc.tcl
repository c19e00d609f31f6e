# LAYER PARASITICS AT THE SIGN-OFF'S RC CORNERS
# Read by every stage in place of the platform's RC file (LAYER_PARASITICS_FILE).
# Sign-off times the slow corner at maximum RC and the fast corner at minimum
# RC, its extraction's capacitance scaled by 1.12 and 0.88 (flow/rc_corner.tcl).
# Repair on nominal estimates left setup 0.35 ns optimistic against sign-off on
# the routed block (run signoff-1), so the estimates of placement, tree and
# global route take the same scaling.
source [file join [file dirname [info script]] rc_corner.tcl]

# Values per micron are those of the kit's extraction, fitted over every routed
# net of run route-3 (its nominal SPEF against the wire length per layer and the
# via count). The platform's file gives Metal2 and Metal3 about six and three
# times that resistance, the vias a tenth of the LEF's 20 ohm, and 13 to 37% more
# capacitance below Metal5. Estimated data paths were then slow, and hold at the
# SRAMs' data pins read up to 0.28 ns better than after routing (run cts-1).
# The wire values serve the placement estimate, whose length has no vias, and
# are fitted on nets of 200 um and more, where the wire's delay counts. The
# clock value sits between plain clock nets (0.14 fF/um) and the tree's upper
# nets, which the builder routes at double spacing (0.11 fF/um) and which carry
# its long wires.
set layer_values {
  Metal2 4.4e-04 1.36e-04
  Metal3 4.4e-04 1.62e-04
  Metal4 4.3e-04 1.21e-04
  Metal5 4.4e-04 1.42e-04
}
set via_resistance 2.0e-02
set wire_values {
  -signal 1.0e-03 1.48e-04
  -clock 1.0e-03 1.25e-04
}

# Metal1 and the top layers keep the platform's values.
source [file join $::env(PLATFORM_DIR) setRC.tcl]

foreach corner {slow fast} {
  set scale [rc_corner_scale $corner]
  foreach {layer res cap} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr { $cap * $scale }]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance $via_resistance
  }
  foreach {kind res cap} $wire_values {
    set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr { $cap * $scale }]
  }
}
puts "Layer and wire RC of the kit's extraction, capacitance at x[rc_corner_scale slow] (slow) and x[rc_corner_scale fast] (fast)"
