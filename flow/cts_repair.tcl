# CLOCK FANOUT (flow/clock_fanout.tcl)
source [file join [file dirname [info script]] clock_fanout.tcl]
puts "Clock buffers added for fanout: [split_clock_fanout 8 cts]"

# SCAN CLOCK LEGS
# In shift, scan_clk enters every tree at its controller's mux, and the core
# tree is far deeper than the adc and apb trees. The legs into the shallower
# trees get delay cells, so that the three trees arrive together in shift.
# The functional trees are left as built. Cells go in largest first, and a
# cell that takes a leg more than the tolerance past the core tree is taken
# out again and the next smaller one is tried: with the tree of small
# buffers, two of the largest cells took the adc leg 0.42 ns past core.
set block [ord::get_db_block]
set scan_leg_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set scan_leg_tolerance 0.05

# Sinks of a tree: clock pins reached from a net through clock buffers
proc tree_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [$master isSequential] || [$master getType] eq "BLOCK" } {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_shift_arrival { sinks } {
  set sum 0.0
  set count 0
  foreach name $sinks {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      utl::error FLW 9701 "Clock pin $name is unknown to the timer."
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 9702 "No scan_clk arrival at the tree sinks."
  }
  return [expr { $sum / $count }]
}

proc shift_means { domains } {
  set means [dict create]
  estimate_parasitics -placement
  foreach domain $domains {
    set mux [[ord::get_db_block] findInst u_clock_ctrl_$domain.u_clock_mux.u_cell]
    dict set means $domain [mean_shift_arrival [tree_sinks [[$mux findITerm X] getNet]]]
  }
  return $means
}

set_propagated_clock [all_clocks]

# Only scan_clk runs in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk adc_clk apb_clk}]

set means [shift_means {core adc apb}]
puts "Shift arrival before padding: $means"
set target [dict get $means core]
foreach domain {adc apb} {
  set mux [$block findInst u_clock_ctrl_$domain.u_clock_mux.u_cell]
  set leg [$mux findITerm A1]
  set cells 0
  foreach master $scan_leg_cells {
    while { $target - [dict get $means $domain] > $scan_leg_tolerance } {
      set net [$leg getNet]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_clk_pad_${domain}_$cells]
      set location [$mux getLocation]
      $cell setLocation [lindex $location 0] [lindex $location 1]
      $cell setPlacementStatus PLACED
      set padded [odb::dbNet_create $block scan_clk_${domain}_$cells]
      $leg disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $padded
      $leg connect $padded
      set trial [shift_means {core adc apb}]
      if { [dict get $trial $domain] - $target > $scan_leg_tolerance } {
        $leg disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $padded
        $leg connect $net
        set means [shift_means {core adc apb}]
        break
      }
      set means $trial
      incr cells
    }
  }
  puts "Scan clock leg of $domain: $cells delay cells, shift arrival [format %.3f [dict get $means $domain]] ns\
    against [format %.3f $target] ns on core."
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {core_clk adc_clk apb_clk}]
global_connect

# TIMING WITH THE TREE BUILT
# Port delays count from the mean clock arrival at the registers, so the SDC
# is read again once the tree exists, before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# FUNCTIONAL CLOCK LEGS (flow/clock_latency.tcl)
# The SDC is read once more afterwards, so that the port delays count from
# the new mean arrival.
source [file join [file dirname [info script]] clock_latency.tcl]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

foreach clock {core_clk adc_clk apb_clk} {
  puts "Mean arrival of $clock at its registers, slow corner: [format %.3f [mean_clock_arrival $clock slow]] ns"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
