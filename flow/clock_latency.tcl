# FUNCTIONAL CLOCK LEGS
# The neighbours' trees are 2.7 ns from the same roots, and ours must reach
# a mean of 2.5 ns at the slow corner, which the tree builder leaves short.
# Delay cells go into the leg from each fast clock port at the input of the
# port's root cell, ahead of the controller's flops and its gate alike, so
# that the flops that drive the gate's enable move with the gate's clock pin.
# No scan_clk runs there, so the shift arrival stays as padded.
set latency_aim 2.5
set latency_tolerance 0.04
set latency_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

source [file join [file dirname [info script]] clock_leg.tcl]

proc slow_arrival { port } {
  estimate_parasitics -placement
  return [mean_clock_arrival $port slow]
}

foreach port {core_clk adc_clk} {
  set start [mean_clock_arrival $port slow]
  lassign [pad_clock_leg [port_root_pin $port] $latency_cells ${port}_leg 0 \
    $latency_aim $latency_tolerance [list slow_arrival $port]] added mean
  puts "Functional leg of $port: [llength $added] cells ([join $added {, }]), mean arrival\
    [format %.3f $start] to [format %.3f $mean] ns at the slow corner, aim $latency_aim ns."
}
estimate_parasitics -placement
