# BANK GATE SUBTREES
# The tree builder gives each gated net an H-tree of sg13g2_buf_8 without sink
# clusters, three to five cells deep (run cts-gates-1). Each gate gets instead
# one or two roots next to it and leaves over clusters of at most 8 flops, so
# that its flops sit two cells below it and the gate drives a short wire. The
# roots start as sg13g2_buf_4 and the leaves as sg13g2_buf_2, and the tap step
# (flow/gate_tap.tcl) sizes them for slew. The gate moves to the middle
# of its flops, since its enable has time to spare and its clock has none (Orvieto-BAG plan, section
# "Register clock gating").
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_leaf_size 8
set gate_branch_span 900

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A buffer at a point in um, between a driving net and its own new net
proc tree_buffer { block master name from_net location } {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm X] connect $net
  return $inst
}

# Groups of at most size items, by halving along the wider side, each item
# {x y payload}
proc split_groups { items count } {
  if { $count <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set first_count [expr { $count / 2 }]
  set first_size [expr { round(double([llength $items]) * $first_count / $count) }]
  set first [lrange $sorted 0 [expr { $first_size - 1 }]]
  set rest [lrange $sorted $first_size end]
  return [concat [split_groups $first $first_count] [split_groups $rest [expr { $count - $first_count }]]]
}

# Half the perimeter of a group's bounding box
proc group_span { members } {
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc group_centre { members dbu } {
  set x 0
  set y 0
  foreach member $members {
    set x [expr { $x + [lindex $member 0] }]
    set y [expr { $y + [lindex $member 1] }]
  }
  set count [llength $members]
  return [list [expr { double($x) / $count / $dbu }] [expr { double($y) / $count / $dbu }]]
}

# A buffer at the middle of a group of loads, {x y iterm} each, between the
# gated net and the loads; returns the buffer's own item for the level above
proc buffer_group { block master name from_net group dbu } {
  set buffer [tree_buffer $block $master $name $from_net [group_centre $group $dbu]]
  set buffer_net [[$buffer findITerm X] getNet]
  foreach member $group {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  return [concat [centre $buffer] [list [$buffer findITerm A]]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend gates $inst
  }
}

set removed 0
set leaves 0
set roots 0
set branches 0
foreach gate $gates {
  set gated_net [output_net $gate]
  if { $gated_net eq "NULL" } {
    utl::error FLW 9751 "Bank gate [$gate getName] drives no net."
  }

  # Sinks and the builder's cells below the gate
  set sinks {}
  set cells {}
  set pending [list $gated_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] } {
        lappend cells $inst
        set next [output_net $inst]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }

  # Flatten, then drop the builder's cells and their nets
  foreach iterm $sinks {
    if { [$iterm getNet] ne $gated_net } {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  foreach inst $cells {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  # Leaves over clusters of at most 8 flops, and the gate at their middle
  set items {}
  foreach iterm $sinks {
    lappend items [concat [centre [$iterm getInst]] [list $iterm]]
  }
  lassign [group_centre $items $dbu] gate_x gate_y
  $gate setLocation [expr { round($gate_x * $dbu) }] [expr { round($gate_y * $dbu) }]
  $gate setPlacementStatus PLACED
  set leaf_count [expr { ([llength $items] + $gate_leaf_size - 1) / $gate_leaf_size }]
  set leaf_items {}
  foreach group [split_groups $items $leaf_count] {
    lappend leaf_items [buffer_group $block sg13g2_buf_2 gatetree_leaf_$leaves $gated_net $group $dbu]
    incr leaves
  }

  # One root for up to 8 leaves, else two, next to the gate, so that the
  # gate's weak output drives a short wire
  set root_count [expr { [llength $leaf_items] > $gate_leaf_size ? 2 : 1 }]
  foreach group [split_groups $leaf_items $root_count] {
    set root [tree_buffer $block sg13g2_buf_4 gatetree_root_$roots $gated_net [list $gate_x $gate_y]]
    set root_net [[$root findITerm X] getNet]
    incr roots

    # A root whose leaves spread wider than any cell can drive within the
    # slew limit drives two branch buffers, each at the middle of half of them
    if { [group_span $group] > $gate_branch_span * $dbu } {
      foreach half [split_groups $group 2] {
        buffer_group $block sg13g2_buf_4 gatetree_branch_$branches $root_net $half $dbu
        incr branches
      }
      continue
    }
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $root_net
    }
  }
}
global_connect
puts "Bank gate subtrees: [llength $gates] gates, $removed builder cells removed, $roots roots, $branches branches and $leaves leaves."
