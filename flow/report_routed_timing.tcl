# ONE MODE AT ONE CORNER, FLOW EXTRACTION
foreach lib [split $::env(LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] rc_corner.tcl]
set scale [rc_corner_scale $::env(CORNER)]
read_rc_corner_spef $::env(SPEF) $::env(CORNER) $::env(REPORT).spef
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $::env(CORNER)
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
puts $report "Routed timing, $::env(CORNER) corner, $::env(SDC), flow extraction (kit rules, LEF via resistance, capacitance x$scale)"
close $report
report_worst_slack -max -digits 3 >> $::env(REPORT)
report_worst_slack -min -digits 3 >> $::env(REPORT)
report_tns -digits 3 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)

# DELAY-LINE READS
set dl_pins [get_pins -quiet {u_align_delay.u_dl*.u_macro/B_DOUT*}]
if { [llength $dl_pins] == 0 } {
  puts "Error: no DL read pin found"
  exit 1
}
report_checks -path_delay max -through $dl_pins -group_path_count 2 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded >> $::env(REPORT)
