# Worst port slacks under the neighbours' charges, one corner a session.
source [file join [file dirname [info script]] timing_session.tcl]

foreach name {tuner_lag back_end_lag} {
  if { ![info exists $name] } {
    cannot_run "the SDC sets no $name"
  }
}
puts "CHARGE tuner [format %.3f $tuner_lag] back_end [format %.3f $back_end_lag]"

# PORT GROUPS
set tuner_in [get_ports {tnr_valid tnr_tag* tnr_i* tnr_q*}]
set pilot_in [get_ports dmd_pilot]
set back_end_out [get_ports {dmd_valid dmd_i* dmd_q*}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]

puts "PORT tnr setup [worst_slack max -from $tuner_in] hold [worst_slack min -from $tuner_in]"
puts "PORT dmd_pilot setup [worst_slack max -from $pilot_in] hold [worst_slack min -from $pilot_in]"
puts "PORT dmd_out setup [worst_slack max -to $back_end_out] hold [worst_slack min -to $back_end_out]"
puts "PORT apb_in setup [worst_slack max -from $apb_in] hold [worst_slack min -from $apb_in]"
puts "PORT apb_out setup [worst_slack max -to $apb_out] hold [worst_slack min -to $apb_out]"
exit 0
