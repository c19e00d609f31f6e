# ENABLE PATHS OF THE CLOCK CONTROLLERS' GATES
# One mode at one corner of the final database on the sign-off's SPEF (read by
# tools/timing_session.tcl): the worst hold and setup path to the GATE pin of
# each clock controller's integrated clock gate, the clock-gating check that
# decides in which cycle the gate opens for a capture pair, with every cell
# on the path and both clock paths expanded. Prints one line per controller,
# "GATE <domain> hold <slack> setup <slack>" in ns, then the two paths. A
# controller without exactly one GATE pin, or a pin without a path, stops the
# session with "CANNOT RUN" and exit 2.
source [file join [file dirname [info script]] timing_session.tcl]

set gates {}
foreach domain {core adc apb} {
  set pins [get_pins -quiet u_clock_ctrl_${domain}.u_clock_gate.*/GATE]
  if { [llength $pins] != 1 } {
    cannot_run "controller $domain: [llength $pins] GATE pins"
  }
  lappend gates $domain $pins
}
foreach {domain pins} $gates {
  puts "GATE $domain hold [worst_slack min -to $pins] setup [worst_slack max -to $pins]"
}
foreach {domain pins} $gates {
  puts "\n== $domain controller, hold at [get_full_name $pins]"
  report_checks -path_delay min -to $pins -format full_clock_expanded -fields {slew cap} -digits 3
  puts "\n== $domain controller, setup at [get_full_name $pins]"
  report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap} -digits 3
}
