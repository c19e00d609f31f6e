source [file join [file dirname [info script]] macro_plan.tcl]

# The kit has no tap or end-cap cells, so only the rows under the macros and
# their halos are removed.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# PIN DIODE ROWS
# Every SRAM input gets an antenna diode a few microns from its pin
# (flow/pin_diodes.tcl). A diode beyond the halo joins the pin through 40 um
# of wire on whatever layers the router picks, which the macro's own wire
# (up to 41% of the kit's ratio) leaves no room for. Rows are put back inside
# the halo along the pin edge, and a hard blockage keeps every other cell
# out of them. Their rails stay 3 um from the macro, since the grid puts no
# via within the 2 um halo of a macro's own grid. Along a north or south
# edge the TopMetal1 straps cross the rows. Along an east or west edge the
# rows are too short for that, so each is joined to the row beyond the halo.
set pin_diode_rows 3
set pin_diode_clearance 3.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reference_row [lindex [$block getRows] 0]
set site [$reference_row getSite]
lassign [$reference_row getOrigin] reference_x reference_y
set reference_orient [$reference_row getOrient]
set site_width [$site getWidth]
set row_height [$site getHeight]
set clearance [expr { round($pin_diode_clearance * $dbu) }]
set halo [expr { round($::macro_halo * $dbu) }]

proc pin_edge { inst } {
  set box [$inst getBBox]
  set counts [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] == [$box yMin] } {
      dict incr counts south
    } elseif { [$pin yMax] == [$box yMax] } {
      dict incr counts north
    } elseif { [$pin xMin] == [$box xMin] } {
      dict incr counts west
    } elseif { [$pin xMax] == [$box xMax] } {
      dict incr counts east
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# The reference row may be one that a band replaces, so only its values are kept
proc row_orient { y } {
  set steps [expr { ($y - $::reference_y) / $::row_height }]
  if { $steps % 2 == 0 } {
    return $::reference_orient
  }
  return [expr { $::reference_orient eq "R0" ? "MX" : "R0" }]
}

proc snap_site { x direction } {
  set offset [expr { $x - [$::core xMin] }]
  if { $direction eq "up" } {
    set offset [expr { (($offset + $::site_width - 1) / $::site_width) * $::site_width }]
  } else {
    set offset [expr { ($offset / $::site_width) * $::site_width }]
  }
  return [expr { [$::core xMin] + $offset }]
}

# Row segment at y that starts first at or beyond x
proc row_after { y x } {
  set best ""
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    if { $row_y == $y && $row_x >= $x && ($best eq "" || $row_x < [lindex [$best getOrigin] 0]) } {
      set best $row
    }
  }
  return $best
}

# Row segment at y that ends last at or before x
proc row_before { y x } {
  set best ""
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [[$row getBBox] xMax]
    if { $row_y == $y && $row_end <= $x && ($best eq "" || $row_end > [[$best getBBox] xMax]) } {
      set best $row
    }
  }
  return $best
}

set band_rows 0
dict for {name entry} [find_planned_macros] {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set bands {}
  switch $edge {
    south {
      set top [expr { ([$box yMin] - $clearance - [$core yMin]) / $row_height }]
      for { set k [expr { $top - $pin_diode_rows }] } { $k < $top } { incr k } {
        lappend bands [list [snap_site [$box xMin] up] [expr { [$core yMin] + $k * $row_height }] \
          [snap_site [$box xMax] down]]
      }
    }
    north {
      set bottom [expr { ([$box yMax] + $clearance - [$core yMin] + $row_height - 1) / $row_height }]
      for { set k $bottom } { $k < $bottom + $pin_diode_rows } { incr k } {
        lappend bands [list [snap_site [$box xMin] up] [expr { [$core yMin] + $k * $row_height }] \
          [snap_site [$box xMax] down]]
      }
    }
    east - west {
      set first [expr { ([$box yMin] - [$core yMin] + $row_height - 1) / $row_height }]
      set last [expr { ([$box yMax] - [$core yMin]) / $row_height }]
      for { set k $first } { $k < $last } { incr k } {
        set y [expr { [$core yMin] + $k * $row_height }]
        if { $edge eq "east" } {
          set x1 [snap_site [expr { [$box xMax] + $clearance }] up]
          set x2 [snap_site [expr { [$box xMax] + $halo }] up]
          set beyond [row_after $y $x2]
          if { $beyond ne "" && [lindex [$beyond getOrigin] 0] - $x2 > $site_width } {
            set beyond ""
          }
          set end [expr { $beyond eq "" ? $x2 : [[$beyond getBBox] xMax] }]
        } else {
          set x1 [snap_site [expr { [$box xMin] - $halo }] down]
          set x2 [snap_site [expr { [$box xMin] - $clearance }] down]
          set beyond [row_before $y $x1]
          if { $beyond ne "" && $x1 - [[$beyond getBBox] xMax] > $site_width } {
            set beyond ""
          }
          set end [expr { $beyond eq "" ? $x1 : [[$beyond getBBox] xMin] }]
        }
        if { $beyond ne "" } {
          odb::dbRow_destroy $beyond
        }
        lappend bands [list $x1 $y $x2 [expr { min($x1, $end) }] [expr { max($x2, $end) }]]
      }
    }
  }
  set index 0
  foreach band $bands {
    lassign $band x1 y x2 row_x1 row_x2
    if { $row_x1 eq "" } {
      set row_x1 $x1
      set row_x2 $x2
    }
    set sites [expr { ($row_x2 - $row_x1) / $site_width }]
    odb::dbRow_create $block "PIN_DIODE_ROW_${name}_$index" $site $row_x1 $y [row_orient $y] HORIZONTAL \
      $sites $site_width
    incr index
    incr band_rows
  }
  set x1 [tcl::mathfunc::min {*}[lmap band $bands { lindex $band 0 }]]
  set x2 [tcl::mathfunc::max {*}[lmap band $bands { lindex $band 2 }]]
  set y1 [tcl::mathfunc::min {*}[lmap band $bands { lindex $band 1 }]]
  set y2 [expr { [tcl::mathfunc::max {*}[lmap band $bands { lindex $band 1 }]] + $row_height }]
  log_cmd create_blockage -region [list [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] \
    [expr { $x2 / double($dbu) }] [expr { $y2 / double($dbu) }]]
  puts "Pin diode rows of $name ($edge edge): [llength $bands]"
}
puts "Pin diode rows: $band_rows"

# Every row at one height has one orientation
set orients [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend orients $y [$row getOrient]
}
dict for {y list} $orients {
  if { [llength [lsort -unique $list]] != 1 || [lindex $list 0] ne [row_orient $y] } {
    utl::error FLW 9734 "Rows at y [expr { $y / double($dbu) }] um have orientations [lsort -unique $list]."
  }
}
