# BANK GATE TAPS
# The tree builder clocks every bank gate from a leaf, like a flop, so the
# flops behind a gate would arrive later by the gate and its subtree, about
# 0.9 ns at the slow corner. Each gate is clocked instead through a tap
# buffer from an earlier net of the builder's core tree, placed at that net's
# load nearest to the gate, so that the tree net carries one small input and
# not the wire to the gate (run cts-gates-4).
# A tap takes only a net that the builder's own buffers drive, never the net
# of another tap or of a bank's subtree, so no gate is clocked through a chain
# of taps. Its cell is sized for the wire that it drives, by the slew at the
# gate, and a net whose nearest load lies beyond the reach below is not taken.
# Arrivals are the functional ones at the slow corner on the placement
# estimate, and each bank's middle is aimed at the middle of the ungated core
# flops' arrivals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tap_fanout 8
set ::tap_reach 900
set tap_tolerance 0.04
set tap_rounds 5
set ::tree_slew_max 0.17
set ::tap_clones 0

proc tap_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc tap_is_load { iterm } {
  return [expr { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" }]
}

proc tap_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [tap_is_load $iterm] } {
      incr count
    }
  }
  return $count
}

proc tap_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tap_arrival { iterm } {
  set arrival [get_property [tap_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 9761 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $arrival
}

proc tap_slew { iterm } {
  set pin [tap_pin $iterm]
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

# Gate or controller behind a clock pin, through buffers
proc tap_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 30 && $net ne "NULL" } { incr depth } {
    set driver [tap_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_slgcp_1" } {
      return [$inst getName]
    }
    if { [string match u_clock_ctrl_* [$inst getName]] } {
      return [$inst getName]
    }
    if { ![regexp {^sg13g2_buf_} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The middle of the ungated core flops' arrivals, those arrivals, and the
# arrivals behind each gate
proc tap_measure { block } {
  estimate_parasitics -placement
  set ungated {}
  set behind [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set source [tap_source $clock_pin]
    if { $source eq "u_clock_ctrl_core.u_clock_mux.u_cell" } {
      lappend ungated [tap_arrival $clock_pin]
    } elseif { $source ne "" && ![string match u_clock_ctrl_* $source] } {
      dict lappend behind $source [tap_arrival $clock_pin]
    }
  }
  if { [llength $ungated] == 0 } {
    utl::error FLW 9762 "No ungated core flop found."
  }
  return [list [tap_middle $ungated] $ungated $behind]
}

proc tap_middle { arrivals } {
  set sorted [lsort -real $arrivals]
  return [expr { ([lindex $sorted 0] + [lindex $sorted end]) / 2.0 }]
}

proc tap_summary { label values } {
  set sorted [lsort -real $values]
  puts [format "%s: %d flops, %.3f to %.3f ns, mean %.3f ns" $label [llength $values] \
    [lindex $sorted 0] [lindex $sorted end] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
}

proc tap_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The load of a net nearest to an instance, and its distance in um
proc tap_nearest_load { net inst } {
  lassign [tap_centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if { ![tap_is_load $iterm] || [$iterm getInst] eq $inst } {
      continue
    }
    lassign [tap_centre [$iterm getInst]] load_x load_y
    set distance [expr { double(abs($load_x - $x) + abs($load_y - $y)) / $dbu }]
    if { $best eq "" || $distance < $best_distance } {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Nets of the builder's core tree. A net driven by a tap, a bank's root or
# leaf, or a leg cell is never one of them.
proc tap_tree_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [tap_driver $net]
    if { $driver eq "" } {
      continue
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match gatetree_* [$inst getName]] } {
      continue
    }
    if { [tap_source [$inst findITerm A]] eq "u_clock_ctrl_core.u_clock_mux.u_cell" } {
      lappend nets $net
    }
  }
  return $nets
}

# A tap's delay, from its input to the gate's clock pin, against the length
# of the wire that it drives, at the slow corner
proc tap_delay { distance } {
  return [expr { 0.16 + 0.00022 * $distance }]
}

# How far an arrival misses the wanted one. A late bank counts twice, since
# the insertion limit leaves 0.2 ns above the tree's mean and the skew limit
# 0.6 ns below its latest flop.
proc tap_cost { arrival wanted } {
  set error [expr { $arrival - $wanted }]
  return [expr { $error > 0.0 ? 2.0 * $error : -$error }]
}

# Tree nets that could take a gate's tap, best first, each as the net, the
# pin at which the tap goes, the predicted arrival at the gate, its cost, and
# whether the net's driver is to be cloned. A net takes a tap where its
# nearest load lies within reach. A net that has no room counts as a clone of
# its driver, beside that driver, where the driver's own input net has room.
# A shorter wire wins where the arrivals are close.
proc tap_rank { nets gate wanted correction } {
  global ::tap_fanout ::tap_reach
  set ranked {}
  foreach net $nets {
    set clone [expr { [tap_loads $net] >= $tap_fanout }]
    if { $clone } {
      set load [tap_driver $net]
      set input_net [[[$load getInst] findITerm A] getNet]
      if { [tap_loads $input_net] >= $tap_fanout } {
        continue
      }
      lassign [tap_centre $gate] x y
      lassign [tap_centre [$load getInst]] load_x load_y
      set distance [expr { double(abs($load_x - $x) + abs($load_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron] }]
    } else {
      lassign [tap_nearest_load $net $gate] load distance
    }
    if { $load eq "" || $distance > $tap_reach } {
      continue
    }
    set predicted [expr { [tap_arrival $load] + [tap_delay $distance] + $correction }]
    set cost [expr { [tap_cost $predicted $wanted] + 0.0001 * $distance + ($clone ? 0.01 : 0.0) }]
    lappend ranked [list $net $load $predicted $cost $clone]
  }
  return [lsort -real -index 3 $ranked]
}

proc tap_choose { nets gate wanted correction } {
  set ranked [tap_rank $nets $gate $wanted $correction]
  if { [llength $ranked] == 0 } {
    utl::error FLW 9763 "No tree net within $::tap_reach um of [$gate getName] takes a tap."
  }
  return [lindex $ranked 0]
}

# A copy of a tree net's driver, beside it and on the same input, with a net
# of its own; returns that net
proc tap_clone { net } {
  set block [ord::get_db_block]
  set driver [[tap_driver $net] getInst]
  set count [incr ::tap_clones]
  set clone [odb::dbInst_create $block [$driver getMaster] gatetree_clone_$count]
  set location [$driver getLocation]
  $clone setLocation [lindex $location 0] [lindex $location 1]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block gatetree_clone_${count}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  return $clone_net
}

# A tap on a tree net, at the load given. A tap that moves keeps its size,
# since the correction that chose its new net was measured at that size; put
# back to sg13g2_buf_4, a tap that the rounds had made sg13g2_buf_8 landed 0.25
# ns later than predicted (run pin-1, u_regbank.u_gate_command).
proc tap_connect { tap net load } {
  set input [$tap findITerm A]
  if { [$input getNet] ne "NULL" } {
    $input disconnect
  }
  set location [[$load getInst] getLocation]
  $tap setLocation [lindex $location 0] [lindex $location 1]
  $tap setPlacementStatus PLACED
  $input connect $net
}

# SUBTREE SIZES
# A bank's root, branch or leaf whose loads see more than the slew limit is
# made one size larger, from sg13g2_buf_2 up to _16, and the subtrees are
# measured again, roots and branches before leaves. Bank flops spread over a
# few hundred um, so the smallest cells do not serve every bank.
proc size_by_slew { insts } {
  global ::tree_slew_max
  set next [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set resized 0
  foreach inst $insts {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [tap_is_load $iterm] } {
        set worst [expr { max($worst, [tap_slew $iterm]) }]
      }
    }
    set master [[$inst getMaster] getName]
    if { $worst > $tree_slew_max && [dict exists $next $master] } {
      $inst swapMaster [[ord::get_db] findMaster [dict get $next $master]]
      incr resized
    }
  }
  return $resized
}

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set roots {}
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^gatetree_(root|branch)_} [$inst getName]] } {
    lappend roots $inst
  } elseif { [string match gatetree_leaf_* [$inst getName]] } {
    lappend leaves $inst
  }
}
for { set pass 0 } { $pass < 6 } { incr pass } {
  estimate_parasitics -placement
  set resized [size_by_slew $roots]
  if { $resized == 0 } {
    set resized [size_by_slew $leaves]
  }
  puts "Bank subtrees, pass $pass: $resized cells resized for slew."
  if { $resized == 0 } {
    break
  }
}

# TAPS
# Every gate first gets its tap, so that the builder's cells that drove only
# gates are gone before the tree nets are listed.
lassign [tap_measure $block] target ungated behind
tap_summary "Bank gate taps, before, ungated" $ungated
tap_summary "Bank gate taps, before, gated" [concat {*}[dict values $behind]]
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set taps [dict create]
set offsets [dict create]
dict for {name arrivals} $behind {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  dict set offsets $name [expr { [tap_middle $arrivals] - [tap_arrival $clock_pin] }]
  set old_net [$clock_pin getNet]
  set count [dict size $taps]
  set tap [odb::dbInst_create $block $tap_master gatetree_tap_$count]
  set tap_net [odb::dbNet_create $block gatetree_tap_${count}_net]
  $tap_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $tap_net
  [$tap findITerm X] connect $tap_net
  dict set taps $name $tap
  if { [tap_loads $old_net] == 0 } {
    odb::dbInst_destroy [[tap_driver $old_net] getInst]
    odb::dbNet_destroy $old_net
  }
}
estimate_parasitics -placement
set nets [tap_tree_nets $block]
puts "Bank gate taps: [dict size $taps] gates, [llength $nets] tree nets to tap, aim [format %.3f $target] ns."
dict for {name tap} $taps {
  set gate [$block findInst $name]
  set wanted [expr { $target - [dict get $offsets $name] }]
  lassign [tap_choose $nets $gate $wanted 0.0] net load predicted cost clone
  if { $clone } {
    set net [tap_clone $net]
    lappend nets $net
  }
  tap_connect $tap $net $load
}
global_connect

# ROUNDS
# Taps are sized for slew at their gates, and the arrivals measured. A bank
# still off its aim by more than the tolerance moves its tap to the net that
# now predicts best, with the difference between its tap's measured and
# predicted delay carried over, where that net's cost is clearly lower than
# the measured one.
set tap_sizes [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
for { set round 1 } { $round <= $tap_rounds } { incr round } {
  estimate_parasitics -placement
  set resized 0
  dict for {name tap} $taps {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set master [[$tap getMaster] getName]
    if { [tap_slew $clock_pin] > $::tree_slew_max && [dict exists $tap_sizes $master] } {
      $tap swapMaster [[ord::get_db] findMaster [dict get $tap_sizes $master]]
      incr resized
    }
  }
  lassign [tap_measure $block] target ungated behind
  set moved 0
  set worst 0.0
  dict for {name arrivals} $behind {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set tap [dict get $taps $name]
    set error [expr { [tap_middle $arrivals] - $target }]
    set worst [expr { max($worst, abs($error)) }]
    if { abs($error) <= $tap_tolerance || $round == $tap_rounds } {
      continue
    }
    set input [$tap findITerm A]
    lassign [tap_nearest_load [$input getNet] $gate] load distance
    set correction [expr { [tap_arrival $clock_pin] - [tap_arrival $input] - [tap_delay $distance] }]
    set wanted [expr { [tap_arrival $clock_pin] - $error }]
    lassign [tap_choose $nets $gate $wanted $correction] net load predicted cost clone
    if { $net ne [$input getNet] && $cost < [tap_cost [tap_arrival $clock_pin] $wanted] - 0.02 } {
      if { $clone } {
        set net [tap_clone $net]
        lappend nets $net
      }
      tap_connect $tap $net $load
      incr moved
    }
  }
  puts [format "Bank gate taps, round %d: %d taps resized, worst bank %.3f ns off the aim, %d taps moved." \
    $round $resized $worst $moved]
  if { $moved == 0 && $resized == 0 } {
    break
  }
}

# LATE BANKS
# A prediction can still miss by 0.1 ns or more, and the last round only
# measures, so a bank that ends late by more than the tolerance tries the
# three nets that predict best, one at a time, each measured on its own flops,
# and keeps the one that comes nearest. A late bank spends the insertion
# limit, where an early one only adds skew.
proc bank_clock_pins { gate } {
  set pins {}
  set pending [list [output_net $gate]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![tap_is_load $iterm] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] } {
        lappend pending [output_net $inst]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc bank_middle { pins } {
  estimate_parasitics -placement
  return [tap_middle [lmap pin $pins { tap_arrival $pin }]]
}

lassign [tap_measure $block] target ungated behind
set tried 0
set late 0
dict for {name arrivals} $behind {
  set error [expr { [tap_middle $arrivals] - $target }]
  if { $error <= $tap_tolerance } {
    continue
  }
  incr late
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set tap [dict get $taps $name]
  set input [$tap findITerm A]
  set pins [bank_clock_pins $gate]
  set best_net [$input getNet]
  set best_error $error
  lassign [tap_nearest_load $best_net $gate] load distance
  set correction [expr { [tap_arrival $clock_pin] - [tap_arrival $input] - [tap_delay $distance] }]
  set wanted [expr { [tap_arrival $clock_pin] - $error }]
  set candidates {}
  foreach candidate [tap_rank $nets $gate $wanted $correction] {
    if { [lindex $candidate 0] ne $best_net && [llength $candidates] < 3 } {
      lappend candidates $candidate
    }
  }
  foreach candidate $candidates {
    lassign $candidate net load predicted cost clone
    if { $clone } {
      set net [tap_clone $net]
      set load [tap_driver $net]
    }
    tap_connect $tap $net $load
    set trial [expr { [bank_middle $pins] - $target }]
    incr tried
    if { [tap_cost $trial 0.0] < [tap_cost $best_error 0.0] } {
      set best_net $net
      set best_error $trial
    }
  }
  if { $best_net ne [$input getNet] } {
    lassign [tap_nearest_load $best_net $gate] load distance
    if { $load eq "" } {
      set load [tap_driver $best_net]
    }
    tap_connect $tap $best_net $load
  }
  puts [format "Bank gate %s: %.3f ns late, %.3f ns on %s after %d trials." $name $error $best_error \
    [$best_net getName] [llength $candidates]]
}
puts "Bank gate taps: $late late banks, $tried nets tried."

# EARLY BANKS
# The tree's levels lie about 0.25 ns apart, so a bank that no net brings to
# its aim is left early. Its gate's clock pin then gets delay cells
# (flow/clock_leg.tcl), each the one whose delay ahead of a gate at the slow
# corner comes nearest to what the bank lacks, and all banks are measured
# again after each pass. The delays are those measured on the tap step of run
# pin-1: 0.20 to 0.23 ns for a sg13g2_dlygate4sd1_1, 0.10 to 0.15 ns for a
# sg13g2_buf_2.
source [file join [file dirname [info script]] clock_leg.tcl]
set ::bank_pad_cells {sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.12}
set bank_pad_passes 3

proc bank_pad_cell { shortfall } {
  set best ""
  set best_left $shortfall
  foreach {master delay} $::bank_pad_cells {
    set left [expr { abs($shortfall - $delay) }]
    if { $left < $best_left } {
      set best $master
      set best_left $left
    }
  }
  return $best
}

set pads 0
for { set pass 1 } { $pass <= $bank_pad_passes } { incr pass } {
  lassign [tap_measure $block] target ungated behind
  set added 0
  dict for {name arrivals} $behind {
    set master [bank_pad_cell [expr { $target - [tap_middle $arrivals] }]]
    if { $master eq "" } {
      continue
    }
    insert_leg_cell [[$block findInst $name] findITerm CLK] $master gatetree_pad_$pads
    incr pads
    incr added
  }
  puts "Bank gate taps, early banks, pass $pass: $added delay cells added."
  if { $added == 0 } {
    break
  }
}

# A clone that its taps have all left goes again.
set clones 0
foreach inst [$block getInsts] {
  if { [string match gatetree_clone_* [$inst getName]] } {
    set net [[$inst findITerm X] getNet]
    if { [tap_loads $net] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    } else {
      incr clones
    }
  }
}
puts "Bank gate taps: $clones tree buffers cloned for room."
global_connect

lassign [tap_measure $block] target ungated behind
tap_summary "Bank gate taps, final, ungated" $ungated
tap_summary "Bank gate taps, final, gated" [concat {*}[dict values $behind]]
dict for {name arrivals} $behind {
  set sorted [lsort -real $arrivals]
  set tap [dict get $taps $name]
  set clock_pin [[$block findInst $name] findITerm CLK]
  lassign [tap_nearest_load [[$tap findITerm A] getNet] [$block findInst $name]] load distance
  puts [format "Bank gate %s: %s from %s, %.0f um, clock %.3f ns (slew %.3f), %d flops %.3f to %.3f ns" $name \
    [[$tap getMaster] getName] [[[$tap findITerm A] getNet] getName] $distance [tap_arrival $clock_pin] \
    [tap_slew $clock_pin] [llength $arrivals] [lindex $sorted 0] [lindex $sorted end]]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
