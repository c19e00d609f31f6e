# CLOCK SELECTS
# The tester moves scan_en in the low phase of scan_clk, and a controller's
# mux may switch only once the fall of scan_clk has reached it. Synthesis
# shares one test_mode and scan_en gate among the three selects, fed from the
# resizer's scan enable tree, so that tree alone set the select's delay. In run
# pin-1 a repair after the tree stage made the shared gate's inverter an
# sg13g2_inv_4, and the select reached the APB mux 0.649 ns after the port,
# before scan_clk fell there at 0.785 ns (fast corner). Each select pin
# therefore gets delay cells (flow/clock_leg.tcl) until, at both corners, its
# earliest move follows the latest fall of scan_clk at its mux by the aim,
# within the tolerance: in the tree stage on the placement estimate, and in
# the ECO again on the extraction, after its repairs.
source [file join [file dirname [info script]] clock_leg.tcl]
set ::select_aim 0.5
set ::select_tolerance 0.15
set ::select_hold_uncertainty 0.05
set ::select_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Arrival at a pin in one scene, in ns: data paths, or with clock_only set,
# the paths of a clock edge
proc scene_arrival { pin side scene clock_only {edges {rise fall}} } {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge $edges {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        set tag [$path tag]
        if { [lindex $tag 1] ne $scene || [regexp {\(clock (prop|ideal)\)} $tag] != $clock_only } {
          continue
        }
        lappend found [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 9721 "No arrival at [get_full_name $pin] in scene $scene."
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Least time, over both corners, from the fall of scan_clk at a mux to the
# earliest move of its select, with the tester's change of scan_en at that
# fall. The refresh command brings the parasitics up to date first.
proc select_lead { domain refresh } {
  if { $refresh ne "" } {
    {*}$refresh
  }
  sta::worst_slack_cmd max
  set mux u_clock_ctrl_$domain.u_clock_mux.u_cell
  set select [get_pins $mux/S]
  set scan_input [get_pins $mux/A1]
  set port [sta::get_port_pin [get_ports scan_en]]
  set fall_edge [expr { [get_property [get_clocks scan_clk] period] / 2.0 }]
  set leads {}
  foreach scene {slow fast} {
    set move [expr { [scene_arrival $select min $scene 0] - [scene_arrival $port min $scene 0] }]
    set fall [expr { [scene_arrival $scan_input max $scene 1 fall] - $fall_edge }]
    lappend leads [expr { $move - $fall - $::select_hold_uncertainty }]
  }
  return [tcl::mathfunc::min {*}$leads]
}

# Delay cells ahead of each select pin, named scan_select_pad_DOMAIN_N after
# those already there, while its lead is short of the aim by more than the
# tolerance. They are kept from the resizer, which would otherwise size the
# delay away, once their supplies are joined: global_connect passes over a
# dont_touch cell, and in run lay-4 five such cells stayed off VDD and VSS.
# Returns the number of cells added.
proc pad_clock_selects { refresh } {
  set block [ord::get_db_block]
  set added_count 0
  set_case_analysis 1 [get_ports test_mode]
  foreach domain {core adc apb} {
    set mux [$block findInst u_clock_ctrl_$domain.u_clock_mux.u_cell]
    if { $mux eq "NULL" } {
      utl::error FLW 9722 "No clock mux in controller $domain."
    }
    set first 0
    foreach inst [$block getInsts] {
      if { [string match scan_select_pad_${domain}_* [$inst getName]] } {
        incr first
      }
    }
    set start [select_lead $domain $refresh]
    lassign [pad_clock_leg [$mux findITerm S] $::select_cells scan_select_pad_$domain $first \
      $::select_aim $::select_tolerance [list select_lead $domain $refresh]] added lead
    global_connect
    for { set index $first } { $index < $first + [llength $added] } { incr index } {
      set cell [$block findInst scan_select_pad_${domain}_$index]
      $cell setDoNotTouch 1
      [[$cell findITerm X] getNet] setSigType SIGNAL
    }
    incr added_count [llength $added]
    puts "Clock select of $domain: [expr { $first + [llength $added] }] delay cells, [llength $added] added\
      ([join $added {, }]), the select moves [format %.3f $start] to [format %.3f $lead] ns after the fall\
      of scan_clk at the mux, aim $::select_aim ns."
  }
  unset_case_analysis [get_ports test_mode]
  return $added_count
}
