source [file join [file dirname [info script]] macro_plan.tcl]

# TUNER INTERFACE REGION
# tuner_if goes between the tuner pins and the buffer's port A: its port
# flops within 100 um of the pins, its pointers beside port A. Left free, the
# placer drew the pointers and their synchronizers to the register bank by
# the south window, together with ebuf_rd, since the two pointer sets and the
# fill levels bind them there more strongly than the buffer's few address
# pins do. The region has two boxes: one along the pins, and one down the
# buffer's halo edge to its port A pins.
# The adc domain's two reset synchronizers join the region: left free, the
# one on core_rst_n went to that pin at the south edge, 800 um from the adc
# tree, and both were the adc tree's latest sinks (run release-10: 2.768 ns
# at the slow corner against the 2.7 ns limit).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round($::macro_halo * $dbu) }]
set port_depth [expr { round(100.0 * $dbu) }]
set link_width [expr { round(40.0 * $dbu) }]
set pin_margin [expr { round(20.0 * $dbu) }]

set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
  if { ![string match tnr_* [$bterm getName]] } {
    continue
  }
  set box [$bterm getBBox]
  if { $pin_low eq "" || [$box yMin] < $pin_low } {
    set pin_low [$box yMin]
  }
  if { $pin_high eq "" || [$box yMax] > $pin_high } {
    set pin_high [$box yMax]
  }
}
if { $pin_low eq "" } {
  utl::error FLW 9701 "No tnr_ ports."
}

set eb [lindex [dict get [find_planned_macros] EB] 0]
set eb_box [$eb getBBox]
set port_a_low ""
foreach iterm [$eb getITerms] {
  if { [regexp {^A_(ADDR|CLK|MEN|WEN|REN)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
    set y [[$iterm getBBox] yMin]
    if { $port_a_low eq "" || $y < $port_a_low } {
      set port_a_low $y
    }
  }
}
if { $port_a_low eq "" } {
  utl::error FLW 9702 "The buffer's port A pins are not connected."
}

# Along the pins, clear of the buffer's halo below
set port_x1 [$core xMin]
set port_x2 [expr { [$core xMin] + $port_depth }]
set port_y1 [expr { max($pin_low - $pin_margin, [$eb_box yMax] + $halo) }]
set port_y2 [expr { $pin_high + $pin_margin }]

# Down the buffer's halo edge to port A
set link_x1 [expr { [$eb_box xMax] + $halo }]
set link_x2 [expr { $link_x1 + $link_width }]
set link_y1 [expr { $port_a_low - $pin_margin }]
set link_y2 $port_y1
if { $link_x1 > $port_x2 } {
  set port_x2 $link_x2
}

# Box edges on the site and row grid, so that a legal cell lies inside
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc snap { value origin step direction } {
  set steps [expr { ($value - $origin) / double($step) }]
  set steps [expr { $direction eq "up" ? ceil($steps) : floor($steps) }]
  return [expr { $origin + round($steps) * $step }]
}
set x0 [$core xMin]
set y0 [$core yMin]
set port_x1 [snap $port_x1 $x0 $site_width up]
set port_x2 [snap $port_x2 $x0 $site_width down]
set port_y1 [snap $port_y1 $y0 $row_height up]
set port_y2 [snap $port_y2 $y0 $row_height down]
set link_x1 [snap $link_x1 $x0 $site_width up]
set link_x2 [snap $link_x2 $x0 $site_width down]
set link_y1 [snap $link_y1 $y0 $row_height up]
set link_y2 $port_y1

set region [odb::dbRegion_create $block tuner_if]
odb::dbBox_create $region $port_x1 $port_y1 $port_x2 $port_y2
odb::dbBox_create $region $link_x1 $link_y1 $link_x2 $link_y2
set group [odb::dbGroup_create $region tuner_if]
set members 0
set patterns {u_tuner_if.* u_reset_sync_adc.* u_reset_sync_core_in_adc.*}
set found [dict create]
foreach pattern $patterns {
  dict set found $pattern 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      $group addInst $inst
      dict incr found $pattern
      incr members
      break
    }
  }
}
dict for {pattern count} $found {
  if { $count == 0 } {
    utl::error FLW 9703 "No cells match $pattern for the tuner_if region."
  }
}
puts "Region tuner_if: $members cells in\
  ([format %.0f [expr { $port_x1 / double($dbu) }]] [format %.0f [expr { $port_y1 / double($dbu) }]])-([format %.0f [expr { $port_x2 / double($dbu) }]] [format %.0f [expr { $port_y2 / double($dbu) }]]) and\
  ([format %.0f [expr { $link_x1 / double($dbu) }]] [format %.0f [expr { $link_y1 / double($dbu) }]])-([format %.0f [expr { $link_x2 / double($dbu) }]] [format %.0f [expr { $link_y2 / double($dbu) }]]) um."
