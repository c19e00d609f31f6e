# SLOW CORNER, PLACEMENT PARASITICS
foreach lib [split $::env(SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::SIGNOFF_ROLE slow
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "Placed timing, slow corner (1.08 V, 125 C), $::env(SDC), placement parasitics"
close $report
report_worst_slack -max -digits 3 >> $::env(REPORT)
report_wns -digits 3 >> $::env(REPORT)
report_tns -digits 3 >> $::env(REPORT)

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)

# DELAY-LINE READS
# Port B of DL0 and DL1 reads; the pin registers capture B_DOUT.
set dl_pins [get_pins -quiet {u_align_delay.u_dl*.u_macro/B_DOUT*}]
if { [llength $dl_pins] == 0 } {
  puts "Error: no DL read pin found"
  exit 1
}
report_checks -path_delay max -through $dl_pins -group_path_count 4 -format full_clock_expanded \
  -fields {capacitance slew fanout} >> $::env(REPORT)
report_checks -path_delay max -through $dl_pins -group_path_count 64 -endpoint_path_count 1 \
  -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $::env(REPORT)
