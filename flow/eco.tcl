# ECO ON THE ROUTED DATABASE
# Mends what the extracted, routed block still misses, on its own database:
#   1. clock nets whose driver has more loads than Liberty's fanout limit of 8
#      get a level of buffers of the driver's own cell, loads split by place,
#      and a clock buffer whose loads see too much slew is made larger;
#   2. the functional clock legs of core_clk and adc_clk get delay cells
#      until their mean arrival is at the aim;
#   3. slew and capacitance (repair_design, antenna diodes left out), then
#      setup and hold (repair_timing), at the slow and fast corners together,
#      on parasitics extracted from the routed wires with the kit's rules and
#      the technology LEF's via resistance;
#   4. only new and resized cells are legalized; every net whose pins changed
#      loses its wires and is routed again (global route incremental, then a
#      detailed route that keeps every net that still has its wires),
#      gate inputs near an antenna limit get a diode, antennas are repaired,
#      fill cells go back.
# Input:  ECO_IN (routed database with fill), and its parasitics, which
#         flow/eco_extract.tcl writes into REPORT_DIR   Output: ECO_OUT
# Others: FLOW_SDC, SLOW_LIBS, FAST_LIBS, TECH_LEF, RCX_RULES, PLATFORM_DIR,
#         FLOW_DIR, REPORT_DIR, THREADS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
#         FILL_CELLS, DONT_USE_CELLS
set_thread_count $::env(THREADS)

# REPAIR MARGINS
# The extraction here is the one that sign-off makes, so only a little is
# kept for the nets that the ECO changes.
set ::env(ECO_SETUP_MARGIN) 0.03
set ::env(ECO_HOLD_MARGIN) 0.03
file mkdir $::env(REPORT_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_parasitics.tcl

proc report_state { title } {
  puts "== $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner {slow fast} {
    puts "Hold at the SRAM data pins, $corner corner"
    report_checks -path_delay min -to $::sram_data_pins -scenes $corner -group_path_count 5 -format end
  }
}

# Data and other non-clock inputs of the memory macros
set sram_data_pins {}
set sram_input_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [regexp {/[AB]_DIN\[} [get_full_name $pin]] } {
        lappend sram_data_pins $pin
      }
      if { [get_property $pin direction] eq "input" && ![regexp {_CLK$} [get_full_name $pin]] } {
        lappend sram_input_pins $pin
      }
    }
  }
}

# BEFORE THE ECO
# Parasitics of the unedited routed database, from flow/eco_extract.tcl
read_rc_corners eco_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "before the ECO (routed, extracted)"

# Estimates at the RC corners for the nets that the ECO makes or changes
source $::env(FLOW_DIR)/layer_rc.tcl

# Instances and their masters, and each net's pins, before any edit
remove_fillers
set before_master [dict create]
set before_status [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}
source $::env(FLOW_DIR)/net_signature.tcl
set before_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set before_nets [$net getName] [net_signature $net]
}

source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# 1. CLOCK FANOUT (flow/clock_fanout.tcl)
source $::env(FLOW_DIR)/clock_fanout.tcl
set clock_buffers [split_clock_fanout 8 eco]
puts "Clock buffers added: $clock_buffers"
if { $clock_buffers > 0 } {
  # Port budgets count from the mean arrival: read the SDC again on the new tree
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# 1. CLOCK TREE SLEW
# Every pin of the clock trees is held to 150 ps at the typical corner, which
# the extraction reads about 1.6 times as long at the slow corner. The tree
# stage sizes the bank subtrees on its placement estimate, and after routing
# the leaves of one spread bank read 0.1534 ns at the typical corner and
# 0.2551 ns at the slow one (run lay-2), so a clock buffer whose loads see
# more than 0.19 ns at the slow corner is made one size larger here.
set tree_slew_limit 0.19
set tree_sizes [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set tree_resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm X]
  if { ![dict exists $tree_sizes $master] || $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  if { [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  if { $worst > $tree_slew_limit } {
    puts [format "Clock buffer %s: %s to %s, slew at its loads %.4f ns" [$inst getName] $master \
      [dict get $tree_sizes $master] $worst]
    $inst swapMaster [[ord::get_db] findMaster [dict get $tree_sizes $master]]
    incr tree_resized
  }
}
puts "Clock buffers resized for slew over $tree_slew_limit ns: $tree_resized"

# 2. FUNCTIONAL CLOCK LEGS
# The tree stage sizes the delay cells of each functional leg on its own
# estimate, which reads the trees longer than the extraction does (run cts-2:
# 0.06 ns on core, 0.16 ns on adc). On the extracted block each leg takes one
# more cell at a time, at the input of the port's root cell, ahead of the
# controller's flops and its gate alike, while the mean arrival at the slow
# corner stays within the aim.
source $::env(FLOW_DIR)/clock_leg.tcl
set leg_aim 2.5
set leg_tolerance 0.05
set leg_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set leg_added 0
foreach port {core_clk adc_clk} {
  set legs 0
  foreach inst [$block getInsts] {
    if { [string match ${port}_leg_* [$inst getName]] } {
      incr legs
    }
  }
  # The port's root cell is, after the tree stage, the first of its leg cells,
  # if any (flow/clock_latency.tcl).
  set start [mean_clock_arrival $port slow]
  lassign [pad_clock_leg [port_root_pin $port] $leg_cells ${port}_leg $legs \
    $leg_aim $leg_tolerance [list mean_clock_arrival $port slow]] added mean
  incr leg_added [llength $added]
  puts "Functional leg of $port: [expr { $legs + [llength $added] }] cells, mean arrival [format %.3f $start] to\
    [format %.3f $mean] ns at the slow corner on the extraction, aim $leg_aim ns."
}
if { $leg_added > 0 } {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# 3. ELECTRICAL, SETUP, HOLD
# Antenna diodes count as loads in Liberty's fanout limit but not in the
# sign-off's. They leave their nets while repair_design runs, so that it
# splits no net for them: in run release-3 it split a net of 5 loads and 11
# diodes with a buffer on 0.27 pF, which the repairs after it could not see
# on an unrouted net, and setup lost 0.74 ns.
set diode_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_antennanp" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend diode_pins $iterm $net
      $iterm disconnect
    }
  }
}
# Slews are mended 10% under the SDC's limit, since the nets that change here
# are routed again after the repair.
repair_design -slew_margin 10 -verbose
foreach {iterm net} $diode_pins {
  $iterm connect $net
}
puts "Antenna diode pins off their nets during repair_design: [expr { [llength $diode_pins] / 2 }]"

# The kit SRAMs allow 0.5952 ns of slew at each input, the last point of their
# tables. repair_design judges the driver's slew, to which a long wire behind a
# weak driver adds at the macro (run release-5: 0.5953 ns at an address pin,
# behind a hold delay cell 230 um away), so an input over 90% of the limit
# gets a buffer beside the pin.
set macro_slew_limit [expr { 0.9 * 0.5952 }]
set macro_slew_buffers 0
foreach pin $sram_input_pins {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $macro_slew_limit } {
    puts [format "Buffer at %s, slew %.4f ns" [get_full_name $pin] $slew]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name eco_slew -net_name eco_slew_net
    incr macro_slew_buffers
  }
}
puts "Buffers at macro inputs over [format %.4f $macro_slew_limit] ns: $macro_slew_buffers"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -verbose

# CLOCK SELECTS
# After the repairs, which can speed up the select's shared gate, each
# controller's select is held after the fall of scan_clk at its mux on the
# extraction (flow/scan_select.tcl).
source $::env(FLOW_DIR)/scan_select.tcl
puts "Delay cells added ahead of the clock selects: [pad_clock_selects {}]"

# PIN DIODES
# A diode of flow/pin_diodes.tcl stays on the net of the pin that it guards,
# whatever buffer the repairs put in front of that pin.
proc follow_pin_diodes { } {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst diode_for]
    if { $property eq "NULL" } {
      continue
    }
    set iterm [$block findITerm [$property getValue]]
    if { $iterm eq "NULL" } {
      utl::error FLW 9741 "Diode [$inst getName] guards [$property getValue], which is gone."
    }
    set diode_pin [$inst findITerm A]
    set net [$iterm getNet]
    if { [$diode_pin getNet] ne $net } {
      lappend nets [$diode_pin getNet] $net
      $diode_pin disconnect
      $diode_pin connect $net
    }
  }
  return $nets
}
puts "Pin and gate diodes moved to their pin's new net: [expr { [llength [follow_pin_diodes]] / 2 }]"

# 4. LEGALIZE NEW AND RESIZED CELLS ONLY
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_master $name] } {
    lappend changed $inst
  } elseif { [dict get $before_master $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "New or resized instances: [llength $changed]"
set removed 0
dict for {name master} $before_master {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts "Removed instances: $removed"
set location [dict create]
foreach inst [$block getInsts] {
  dict set location [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_status $name] } {
    $inst setPlacementStatus [dict get $before_status $name]
  }
}
check_placement -verbose

# Nets whose pins changed, or whose cells moved, lose their wires
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set touched 0
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net] } {
    set touched 1
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [dict get $location [$inst getName]] ne [$inst getLocation] } {
        set touched 1
        break
      }
    }
  }
  if { $touched } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "Nets routed again: $rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt

set ::drt_args [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::drt_args

# ANTENNAS
# A diode that repair_antennas puts by an SRAM input stands outside the halo
# and joins the pin only through a higher metal, so it does not shield the
# pin's own lower-metal run (run release-10: four rounds put four diodes on
# the net into EB A_DIN[21], which stayed at a ratio of 200.93 against 200 on
# Metal2, and their load took the pin's slew to 0.618 ns against 0.5952 ns).
# Such a net gets a buffer just outside the halo in front of the pin instead,
# so that the pin's wire is only as long as the halo is wide, and is routed
# again; the nets left over go to repair_antennas.
proc macro_antenna_pins { report } {
  set found {}
  set pin ""
  set file [open $report r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)} $line match name] } {
      set pin $name
    } elseif { [regexp {VIOLATED} $line] && $pin ne "" && $pin ni $found } {
      set iterm [[ord::get_db_block] findITerm $pin]
      if { $iterm eq "NULL" } {
        utl::error FLW 9713 "Antenna report names $pin, which is not an instance pin."
      }
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend found $pin
      }
    }
  }
  close $file
  return $found
}

# The macros' halo (::macro_halo)
source $::env(FLOW_DIR)/macro_plan.tcl

proc buffer_macro_pin { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm $name]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  # In front of the nearest macro edge, 2 um past the halo
  set out [expr { round(($::macro_halo + 2.0) * $dbu) }]
  set edges [list \
    [list [expr { $py - [$macro yMin] }] $px [expr { [$macro yMin] - $out }]] \
    [list [expr { [$macro yMax] - $py }] $px [expr { [$macro yMax] + $out }]] \
    [list [expr { $px - [$macro xMin] }] [expr { [$macro xMin] - $out }] $py] \
    [list [expr { [$macro xMax] - $px }] [expr { [$macro xMax] + $out }] $py]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  set net [$iterm getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco_antenna -net_name eco_antenna_net
  puts [format "Antenna buffer at %s, (%.1f, %.1f) um" $name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  return $net
}

# Placed cells are locked while new ones are legalized, and every net of a
# new cell loses its wires and is routed again.
proc lock_placed { } {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  return $before
}

proc legalize_and_route { before nets } {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      $inst setPlacementStatus [dict get $before $name]
    } else {
      lappend nets {*}[lmap iterm [$inst getITerms] { $iterm getNet }]
    }
  }
  foreach net [lsort -unique $nets] {
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::drt_args
}

# ANTENNA MARGIN
# check_antennas takes its gate areas from the LEF, and the count on the GDS,
# where a driver that only a higher metal joins does not count, read 200.8
# at a flop's D pin that check_antennas put at 199.82 (run pin-1). A gate
# input at 95% of a cumulative ratio or more gets a diode beside its cell.
# Macro inputs are left to the rounds below.
proc pins_near_antenna_limit { report fraction } {
  set found {}
  set pin ""
  set ratio 0.0
  set file [open $report r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)} $line match name] } {
      set pin $name
    } elseif { [regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line match value] } {
      set ratio $value
    } elseif { [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line match limit] } {
      if { $limit > 0 && $ratio >= $fraction * $limit && $pin ne "" && $pin ni $found } {
        lappend found $pin
      }
    }
  }
  close $file
  return $found
}

set margin_report $::env(REPORT_DIR)/eco_antennas_margin.log
check_antennas -verbose -report_file $margin_report
set near_pins {}
foreach name [pins_near_antenna_limit $margin_report 0.95] {
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 9714 "Antenna report names $name, which is not an instance pin."
  }
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    lappend near_pins $name $iterm
  }
}
set margin_diodes 0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { [llength $near_pins] > 0 } {
  global_route -start_incremental
  set before [lock_placed]
}
set nets {}
foreach {name iterm} $near_pins {
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $diode_master "margin_diode_$margin_diodes"]
  [$diode findITerm A] connect [$iterm getNet]
  odb::dbStringProperty_create $diode diode_for $name
  $diode setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend nets [$iterm getNet]
  incr margin_diodes
  puts "Antenna margin diode at $name"
}
if { [llength $near_pins] > 0 } {
  legalize_and_route $before $nets
}
puts "Gate inputs at 95% of an antenna ratio or more, diodes added: $margin_diodes"

set rounds 0
set antenna_buffers 0
set antenna_report $::env(REPORT_DIR)/eco_antennas_round.log
while { [check_antennas -report_file $antenna_report] && $rounds < 5 } {
  incr rounds
  set pins [macro_antenna_pins $antenna_report]
  if { [llength $pins] == 0 } {
    repair_antennas
    detailed_route {*}$::drt_args
    continue
  }
  # Buffers at the macro pins, legalized alone, and their nets routed again
  global_route -start_incremental
  set before [lock_placed]
  set nets {}
  foreach pin $pins {
    lappend nets [buffer_macro_pin $pin]
    incr antenna_buffers
  }
  lappend nets {*}[follow_pin_diodes]
  legalize_and_route $before $nets
}
puts "Antenna repair rounds: $rounds, buffers at macro pins: $antenna_buffers"
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.log

# PIN DIODE ROWS
# The blockages over the free sites of the pin diode rows (flow/pin_diodes.tcl)
# go before the fill, because diodes a site or two apart with nothing between
# them leave NWell notches under 0.62 um (NW.b, run pin-1).
set row_blockages 0
foreach row [$block getRows] {
  if { ![string match PIN_DIODE_ROW_* [$row getName]] } {
    continue
  }
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box yMin] == [$row_box yMin] && [$box yMax] == [$row_box yMax]
      && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] } {
      odb::dbBlockage_destroy $blockage
      incr row_blockages
    }
  }
}
puts "Blockages over the pin diode rows removed for the fill: $row_blockages"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Spare flops dont_touch in the final database (flow/spare_cells.tcl)
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops made dont_touch: $spare_flops"
write_db $::env(ECO_OUT)

# AFTER THE ECO
# The database is written, so the extraction may now reorder the wires.
extract_rc_corners eco_after
read_rc_corners eco_after
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "after the ECO (routed, extracted)"

# The SRAM inputs' slews on the extraction, against the kit tables' last
# point of 0.5952 ns (reported here; the sign-off judges them).
set macro_slew_worst 0.0
set macro_slew_pin ""
foreach pin $sram_input_pins {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $macro_slew_worst } {
    set macro_slew_worst $slew
    set macro_slew_pin [get_full_name $pin]
  }
}
puts [format "Worst SRAM input slew after the ECO: %.4f ns at %s (table limit 0.5952 ns)" $macro_slew_worst $macro_slew_pin]
