# ECO ON THE ROUTED DATABASE
# Mends what the extracted, routed block still misses, on its own database:
#   1. clock nets whose driver has more loads than Liberty's fanout limit of 8
#      get a level of buffers of the driver's own cell, loads split by place;
#   2. slew and capacitance (repair_design), then setup and hold
#      (repair_timing), at the slow and fast corners together, on parasitics
#      extracted from the routed wires with the kit's rules and the
#      technology LEF's via resistance;
#   3. only new and resized cells are legalized; every net whose pins changed
#      loses its wires and is routed again (global route incremental,
#      detailed route), antennas are repaired, fill cells go back.
# Input:  ECO_IN (routed database with fill)   Output: ECO_OUT
# Others: FLOW_SDC, SLOW_LIBS, FAST_LIBS, TECH_LEF, RCX_RULES, PLATFORM_DIR,
#         FLOW_DIR, REPORT_DIR, THREADS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
#         FILL_CELLS, DONT_USE_CELLS
set_thread_count $::env(THREADS)

# Margins of the repair: the extraction here is the one that sign-off makes,
# so only a little is kept for the nets that the ECO changes.
set ::env(ECO_SETUP_MARGIN) 0.03
set ::env(ECO_HOLD_MARGIN) 0.03
# Maximum and minimum RC as sign-off models them (its SPEF headers give
# C_UNIT 1.12 PF at the slow corner and 0.88 PF at the fast one)
set ::env(ECO_C_SCALE_SLOW) 1.12
set ::env(ECO_C_SCALE_FAST) 0.88
set ::eco_reports $::env(REPORT_DIR)
file mkdir $::eco_reports

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/cut_resistance.tcl

# Parasitics of the routed wires. The slow corner takes maximum RC and the
# fast corner minimum RC, as sign-off models them: the nominal extraction
# with its capacitance scaled by ECO_C_SCALE_SLOW and ECO_C_SCALE_FAST
# (the SPEF's C_UNIT), resistance as extracted.
proc scaled_spef { nominal scaled factor } {
  set in [open $nominal r]
  set out [open $scaled w]
  set done 0
  while { [gets $in line] >= 0 } {
    if { !$done && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line] } {
      set line "*C_UNIT $factor PF"
      set done 1
    }
    puts $out $line
  }
  close $in
  close $out
  if { !$done } {
    utl::error FLW 9902 "$nominal has no *C_UNIT 1 PF line to scale."
  }
}

proc extract_and_read { name } {
  restore_cut_resistance $::env(TECH_LEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::eco_reports/$name.spef
  write_spef $spef
  scaled_spef $spef $::eco_reports/${name}_slow.spef $::env(ECO_C_SCALE_SLOW)
  scaled_spef $spef $::eco_reports/${name}_fast.spef $::env(ECO_C_SCALE_FAST)
  read_spef -corner slow $::eco_reports/${name}_slow.spef
  read_spef -corner fast $::eco_reports/${name}_fast.spef
}

proc report_state { title } {
  puts "== $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_and_read eco_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "before the ECO (routed, extracted)"
# Wire estimates for the nets that the ECO makes or changes
source $::env(PLATFORM_DIR)/setRC.tcl

# Instances and their masters, and each net's pins, before any edit
remove_fillers
set before_master [dict create]
set before_status [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}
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

# 2. ELECTRICAL, SETUP, HOLD
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -verbose

# 3. LEGALIZE NEW AND RESIZED CELLS ONLY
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

# The router cannot read back some wires that it wrote itself: a path that
# starts or ends on an extended point (off-grid port and macro pins) is read
# as a diagonal (DRT-1010, which stops it), on nets that the ECO never
# touched. Every net whose wire holds an extended point is routed again.
proc has_extended_point { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      return 0
    }
    if { $op == $odb::dbWireDecoder_POINT_EXT } {
      return 1
    }
  }
}
set extended 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [has_extended_point $wire] } {
    odb::dbWire_destroy $wire
    incr extended
  }
}
puts "Nets with extended points, routed again: $extended"
global_route -end_incremental -congestion_report_file $::eco_reports/eco_congestion.rpt

set drt_args [list -output_drc $::eco_reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$drt_args
set rounds 0
while { [check_antennas] && $rounds < 4 } {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}
puts "Antenna repair rounds: $rounds"
check_antennas -report_file $::eco_reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)

# The result, extracted again
extract_and_read eco_after
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "after the ECO (routed, extracted)"
