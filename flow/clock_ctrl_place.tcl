# CLOCK CONTROLLERS
# Each controller is moved to the centre of the registers and memories that
# its mux clocks, so that the gate and the mux drive short wires and the tree
# starts where its sinks are. The tree builder buffers the port net up to it.
# Left to the placer, a controller sat between the test ports and its tree,
# and its small gate and mux cells drove long wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach domain {core adc apb} {
  set mux [$block findInst u_clock_ctrl_$domain.u_clock_mux.u_cell]
  if { $mux eq "NULL" } {
    utl::error FLW 9601 "No clock mux in controller $domain."
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr sinks
  }
  if { $sinks == 0 } {
    utl::error FLW 9602 "Clock mux of controller $domain drives no sink."
  }
  set x [expr { round($sum_x / $sinks) }]
  set y [expr { round($sum_y / $sinks) }]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "u_clock_ctrl_$domain.*" [$inst getName]] } {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "Clock controller $domain: $count cells moved to the centre of $sinks sinks,\
    ([format %.1f [expr { $x / double($dbu) }]], [format %.1f [expr { $y / double($dbu) }]]) um."
}
