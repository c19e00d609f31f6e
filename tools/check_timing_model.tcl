set step $::env(STEP)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK_DIR)
set tolerance_ns 0.02
file mkdir $work

# SAMPLE PORTS
# {clock port direction}: two or three bits of every interface
set samples [dict get {
  func {
    {adc_clk tnr_valid in} {adc_clk tnr_tag[1] in} {adc_clk tnr_i[0] in} {adc_clk tnr_q[11] in}
    {core_clk dmd_pilot in} {core_clk dmd_valid out} {core_clk dmd_i[0] out} {core_clk dmd_q[15] out}
    {apb_clk apb_psel in} {apb_clk apb_paddr[2] in} {apb_clk apb_pwdata[31] in}
    {apb_clk apb_prdata[0] out} {apb_clk apb_pready out} {apb_clk apb_pslverr out}
  }
  shift {
    {scan_clk scan_in[0] in} {scan_clk scan_in[7] in} {scan_clk scan_out[0] out} {scan_clk scan_out[7] out}
  }
} $mode]

# CONSTRAINTS
# The clocks, mode settings and load of the mode's SDC, with each
# sample port at zero delay from its clock's edge at the port. Both sessions
# time at nominal delay, as the views are written.
proc check_constraints { mode samples } {
  if { $mode eq "func" } {
    create_clock -name core_clk -period 8.333 [get_ports core_clk]
    create_clock -name adc_clk -period 8.3325 [get_ports adc_clk]
    create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
    set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in*}]
  } else {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_case_analysis 1 [get_ports {test_mode core_rst_n adc_rst_n apb_rst_n}]
    set_case_analysis 0 [get_ports {core_clk adc_clk apb_clk}]
  }
  set_propagated_clock [all_clocks]
  set_load 0.02 [all_outputs]
  foreach sample $samples {
    lassign $sample clock port direction
    if { $direction eq "in" } {
      set_input_delay 0.0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0.0 -clock $clock [get_ports $port]
    }
  }
}

# Setup and hold figures of an input, clock-to-output range of an output:
# the period less the setup slack, minus the hold slack; the period less the
# late slack, the early slack.
proc port_figures { clock port direction } {
  set period [get_property [get_clocks $clock] period]
  set figures {}
  foreach side {max min} {
    if { $direction eq "in" } {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    }
    if { [llength $paths] == 0 } {
      error "no $side path at $port"
    }
    set slack [get_property [lindex $paths 0] slack]
    if { $side eq "max" } {
      lappend figures [expr { $period - $slack }]
    } elseif { $direction eq "in" } {
      lappend figures [expr { -$slack }]
    } else {
      lappend figures $slack
    }
  }
  return $figures
}

# DESIGN
if { $step eq "design" } {
  read_db $::env(ODB)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source [file join $::env(FLOW_DIR) rc_corner.tcl]
  read_rc_corner_spef $::env(SPEF) $corner $work/$mode.$corner.spef
  check_constraints $mode $samples

  set figures [open $work/design_${mode}_$corner.txt w]
  foreach sample $samples {
    puts $figures "$sample [port_figures {*}$sample]"
  }
  close $figures

  # Wrapper with the block's ports, buses whole
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if { [regexp {^(.+)\[([0-9]+)\]$} $name -> base index] } {
      set top [expr { [dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $index) : $index }]
      dict set widths $base [list $direction $top]
    } else {
      dict set widths $name [list $direction -1]
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [dict keys $widths]] {
    lassign [dict get $widths $name] direction top
    set range [expr { $top >= 0 ? "\[$top:0\] " : "" }]
    lappend declarations "  ${direction} ${range}$name;"
    lappend connections "    .${name}(${name})"
  }
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module orvieto_bag_wrapper ([join [lsort [dict keys $widths]] {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  orvieto_bag block (\n[join $connections ",\n"]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  exit 0
}

# MODEL
read_liberty $::env(MODEL)
read_verilog $work/wrapper.v
link_design orvieto_bag_wrapper
check_constraints $mode $samples

set expected [open $work/design_${mode}_$corner.txt r]
set failures {}
puts [format "%-8s %-14s %-4s %9s %9s %9s %9s %8s  %s" clock port dir design model design model worst result]
puts [format "%-8s %-14s %-4s %9s %9s %9s %9s %8s" "" "" "" late late early early "diff"]
while { [gets $expected line] >= 0 } {
  lassign $line clock port direction late early
  lassign [port_figures $clock $port $direction] model_late model_early
  set diff [expr { max(abs($model_late - $late), abs($model_early - $early)) }]
  set result [expr { $diff <= $tolerance_ns ? "pass" : "fail" }]
  if { $result eq "fail" } {
    lappend failures "FAIL $port: [format %.3f $diff] ns from the routed design"
  }
  puts [format "%-8s %-14s %-4s %9.3f %9.3f %9.3f %9.3f %8.3f  %s" \
    $clock $port $direction $late $model_late $early $model_early $diff $result]
}
close $expected
puts "tolerance $tolerance_ns ns; late is setup (in) or latest clock-to-output (out), early is hold (in) or earliest clock-to-output (out)"
if { [llength $failures] } {
  puts [join $failures "\n"]
  puts "[llength $failures] ports of the $mode model at the $corner corner differ from the routed design"
  exit 1
}
puts "PASS every sample port of the $mode model at the $corner corner agrees with the routed design"
