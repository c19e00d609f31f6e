# PIN DIODES
# Each SRAM input gets an antenna diode in the pin diode rows beside its pin
# (flow/tapcell.tcl), and each gate input that an SRAM output drives gets one
# next to its cell. check_antennas does not see the macro's own wire, which
# takes up to 41% of the kit's ratio at an input, so repair_antennas cannot
# be relied on at these pins. A diode in line with its pin and a few microns
# from it can be reached on Metal1 and Metal2, below the layers that the route
# to the driver takes; make check-antenna-gds shows where the router did
# otherwise. The diode's diode_for property names its pin, so that the ECO can
# keep it on the pin's net.
# This runs after global route and its repairs, which could otherwise split
# a diode from its pin.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
# The diode's input lies 0.72 um from its left edge
set ::diode_pin_offset 0.72
set ::diode_search_um 60.0

proc diode_sites { } {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  return [expr { [$::diode_master getWidth] / [$site getWidth] }]
}

proc add_diode { name net pin_name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode_master $name]
  [$inst findITerm A] connect $net
  odb::dbStringProperty_create $inst diode_for $pin_name
  return $inst
}

# Free slot in a pin diode row nearest to the pin, as {cost site distance} or {}.
# An offset along the pin edge costs ten times one across it, so that the
# diode stands in line with its pin and the router can drop straight to it.
proc nearest_slot { row x y along occupied } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[$row getSite] getWidth]
  set width [diode_sites]
  set count [$row getSiteCount]
  lassign [$row getOrigin] row_x row_y
  set row_y_center [expr { $row_y + [[$row getSite] getHeight] / 2 }]
  set offset [expr { round($::diode_pin_offset * $dbu) }]
  set wanted [expr { round(double($x - $offset - $row_x) / $site_width) }]
  set wanted [expr { max(0, min($count - $width, $wanted)) }]
  set reach [expr { round($::diode_search_um * $dbu / $site_width) }]
  for { set step 0 } { $step <= $reach } { incr step } {
    foreach site [list [expr { $wanted - $step }] [expr { $wanted + $step }]] {
      if { $site < 0 || $site > $count - $width } {
        continue
      }
      set free 1
      for { set i 0 } { $i < $width } { incr i } {
        if { [dict exists $occupied [$row getName],[expr { $site + $i }]] } {
          set free 0
          break
        }
      }
      if { $free } {
        set dx [expr { abs($row_x + $site * $site_width + $offset - $x) }]
        set dy [expr { abs($row_y_center - $y) }]
        if { $along eq "x" } {
          return [list [expr { 10 * $dx + $dy }] $site [expr { $dx + $dy }]]
        }
        return [list [expr { $dx + 10 * $dy }] $site [expr { $dx + $dy }]]
      }
    }
  }
  return {}
}

proc place_pin_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round($::macro_halo * $dbu) }]
  set width [diode_sites]
  set placed 0
  dict for {name entry} [find_planned_macros] {
    set macro [lindex $entry 0]
    set rows [lmap row [$block getRows] {
      expr { [string match "PIN_DIODE_ROW_${name}_*" [$row getName]] ? $row : [continue] }
    }]
    if { [llength $rows] == 0 } {
      utl::error FLW 9731 "Macro $name has no pin diode rows."
    }

    # The band's hard blockage (flow/tapcell.tcl) would make a diode inside
    # it fail the placement check. It is replaced by one blockage over each
    # run of sites that the diodes leave free.
    set band_x1 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
    set band_x2 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
    set band_y1 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
    set band_y2 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
    set band {}
    set keepout [$macro getBBox]
    set reach [expr { $halo + $dbu }]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { ![$blockage isSoft] && [$box xMin] >= [$keepout xMin] - $reach && [$box xMax] <= [$keepout xMax] + $reach
        && [$box yMin] >= [$keepout yMin] - $reach && [$box yMax] <= [$keepout yMax] + $reach } {
        set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
      }
    }
    if { $band eq {} } {
      utl::error FLW 9733 "Macro $name has no blockage over its pin diode rows."
    }

    # Sites already taken in the rows
    set occupied [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box xMax] <= $band_x1 || [$box xMin] >= $band_x2 || [$box yMax] <= $band_y1
        || [$box yMin] >= $band_y2 || ![$inst isPlaced] } {
        continue
      }
      foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set site_width [[$row getSite] getWidth]
        if { [$box yMin] != $row_y || [$box xMax] <= $row_x || [$box xMin] >= [[$row getBBox] xMax] } {
          continue
        }
        for { set x [$box xMin] } { $x < [$box xMax] } { incr x $site_width } {
          dict set occupied [$row getName],[expr { ($x - $row_x) / $site_width }] 1
        }
      }
    }

    # Pins on signal nets choose first, the tied pins after them
    set signal_pins {}
    set tied_pins {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" } {
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
          set tied 1
        }
      }
      if { $tied } {
        lappend tied_pins $iterm
      } else {
        lappend signal_pins $iterm
      }
    }

    set box [$macro getBBox]
    foreach iterm [concat $signal_pins $tied_pins] {
      set net [$iterm getNet]
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      set along [expr { [$pin yMin] == [$box yMin] || [$pin yMax] == [$box yMax] ? "x" : "y" }]
      set best {}
      foreach row $rows {
        set slot [nearest_slot $row $x $y $along $occupied]
        if { $slot ne {} && ($best eq {} || [lindex $slot 0] < [lindex $best 0]) } {
          set best [list {*}$slot $row]
        }
      }
      if { $best eq {} } {
        utl::error FLW 9732 "No free site in the pin diode rows of $name for [$iterm getName]."
      }
      lassign $best cost site distance row
      set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
      set diode [add_diode "pin_diode_$::pin_diode_count" $net $pin_name]
      incr ::pin_diode_count
      lassign [$row getOrigin] row_x row_y
      $diode setOrient [$row getOrient]
      $diode setLocation [expr { $row_x + $site * [[$row getSite] getWidth] }] $row_y
      $diode setPlacementStatus FIRM
      for { set i 0 } { $i < $width } { incr i } {
        dict set occupied [$row getName],[expr { $site + $i }] 1
      }
      if { $distance > $::pin_diode_worst } {
        set ::pin_diode_worst $distance
      }
      incr placed
    }
    lassign $band x1 y1 x2 y2
    set blockages 0
    foreach row $rows {
      lassign [$row getOrigin] row_x row_y
      set site_width [[$row getSite] getWidth]
      set run_start ""
      for { set site 0 } { $site <= [$row getSiteCount] } { incr site } {
        set x [expr { $row_x + $site * $site_width }]
        set free [expr { $site < [$row getSiteCount] && $x >= $x1 && $x + $site_width <= $x2
          && ![dict exists $occupied [$row getName],$site] }]
        if { $free && $run_start eq "" } {
          set run_start $x
        } elseif { !$free && $run_start ne "" } {
          odb::dbBlockage_create $block $run_start $row_y $x [expr { $row_y + [[$row getSite] getHeight] }]
          set run_start ""
          incr blockages
        }
      }
    }
    puts "Pin diodes at $name: $placed, blockages over the free sites: $blockages"
    set placed 0
  }
}

# Gate inputs on the nets that the SRAM outputs drive
proc place_gate_diodes { } {
  set block [ord::get_db_block]
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { ![$load isInputSignal] || [[$inst getMaster] isBlock]
          || [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
          continue
        }
        set diode [add_diode "gate_diode_$::gate_diode_count" $net "[$inst getName]/[[$load getMTerm] getName]"]
        incr ::gate_diode_count
        $diode setOrient [$inst getOrient]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
      }
    }
  }
}

source [file join [file dirname [info script]] macro_plan.tcl]
set block [ord::get_db_block]
set ::pin_diode_count 0
set ::gate_diode_count 0
set ::pin_diode_worst 0

global_route -start_incremental
set status [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
place_pin_diodes
place_gate_diodes
global_connect
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pin_diodes.rpt
write_guides $::env(RESULTS_DIR)/route.guide

puts [format "Pin diodes: %d, farthest %.2f um from its pin (x plus y)" $::pin_diode_count \
  [expr { $::pin_diode_worst / double([$block getDbUnitsPerMicron]) }]]
puts "Gate diodes at SRAM outputs: $::gate_diode_count"
check_antennas -report_file $::env(REPORTS_DIR)/grt_pin_diodes_antennas.log
