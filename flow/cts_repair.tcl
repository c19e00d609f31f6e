# BANK GATES (flow/gate_tree.tcl, flow/gate_tap.tcl)
source [file join [file dirname [info script]] gate_tree.tcl]
detailed_placement
source [file join [file dirname [info script]] gate_tap.tcl]

# CLOCK FANOUT (flow/clock_fanout.tcl)
source [file join [file dirname [info script]] clock_fanout.tcl]
puts "Clock buffers added for fanout: [split_clock_fanout 8 cts]"

# SCAN CLOCK LEGS
# In shift, scan_clk enters every tree at its controller's mux, and the core
# tree is far deeper than the adc and apb trees. The legs into the shallower
# trees get delay cells (flow/clock_leg.tcl), so that the three trees arrive
# together in shift. The functional trees are left as built. With the tree
# of small buffers, two of the largest cells took the adc leg 0.42 ns past
# core, so a cell that overshoots is swapped for a smaller one.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_leg.tcl]
set scan_leg_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set scan_leg_tolerance 0.05

# Sinks of a tree: clock pins reached from a net through clock buffers, the
# bank clock gates and the delay cells ahead of them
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
      if { [regexp {^sg13g2_((buf|inv|dlygate4sd[123])_|slgcp_)} [$master getName]] } {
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

proc shift_arrival { domain } {
  estimate_parasitics -placement
  set mux [[ord::get_db_block] findInst u_clock_ctrl_$domain.u_clock_mux.u_cell]
  set sum 0.0
  set count 0
  foreach name [tree_sinks [[$mux findITerm X] getNet]] {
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
    utl::error FLW 9702 "No scan_clk arrival at the sinks of $domain."
  }
  return [expr { $sum / $count }]
}

set_propagated_clock [all_clocks]

# Only scan_clk runs in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk adc_clk apb_clk}]

set target [shift_arrival core]
puts "Shift arrival of core before padding: [format %.3f $target] ns"
foreach domain {adc apb} {
  set mux [$block findInst u_clock_ctrl_$domain.u_clock_mux.u_cell]
  lassign [pad_clock_leg [$mux findITerm A1] $scan_leg_cells scan_clk_pad_$domain 0 \
    $target $scan_leg_tolerance [list shift_arrival $domain]] added arrival
  puts "Scan clock leg of $domain: [llength $added] delay cells ([join $added {, }]), shift arrival\
    [format %.3f $arrival] ns against [format %.3f $target] ns on core."
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {core_clk adc_clk apb_clk}]
global_connect

# CLOCK SELECTS (flow/scan_select.tcl)
source [file join [file dirname [info script]] scan_select.tcl]
pad_clock_selects {estimate_parasitics -placement}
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
