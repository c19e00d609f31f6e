# SRAM READ CAPTURE FLOPS
# Every SRAM output is registered by a flop at its pin. Global placement
# pulls those flops toward their loads, up to 200 um away, and repair then
# buffers the read wire, which costs the delay-line read most of its margin.
# Each capture flop is moved to its DOUT pin, just outside the halo, before
# the chains are stitched and the cells legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr { round((40.0 + 3.0) * $dbu) }]
set moved 0
set missed {}

foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set sinks {}
    foreach sink [[$iterm getNet] getITerms] {
      if { [$sink isInputSignal] } {
        lappend sinks $sink
      }
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    set sink [lindex $sinks 0]
    if { [llength $sinks] != 1 || [[$sink getMTerm] getName] ne "D" } {
      lappend missed "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }

    # Nearest macro edge to the pin, and the spot outside the halo there
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set gaps [list \
      [expr { $y - [$macro_box yMin] }] [expr { [$macro_box yMax] - $y }] \
      [expr { $x - [$macro_box xMin] }] [expr { [$macro_box xMax] - $x }]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $edge {
      0 { set y [expr { [$macro_box yMin] - $offset }] }
      1 { set y [expr { [$macro_box yMax] + $offset }] }
      2 { set x [expr { [$macro_box xMin] - $offset }] }
      3 { set x [expr { [$macro_box xMax] + $offset }] }
    }
    set flop [$sink getInst]
    set flop_box [$flop getBBox]
    set x [expr { $x - ([$flop_box xMax] - [$flop_box xMin]) / 2 }]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr moved
  }
}

puts "SRAM capture flops moved to their pins: $moved"
if { [llength $missed] > 0 } {
  puts "SRAM outputs without a single capture flop: [llength $missed] ([lrange $missed 0 7])"
}
