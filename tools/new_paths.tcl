# NEW PATHS OF A METAL-ONLY CHANGE
# Worst setup and hold slack at the D pin of every register that a metal-only
# change made or changed, in one mode at one corner, on the sign-off's SPEF of
# that corner. flow/eco_spares.tcl names the net into each such D pin
# eco_net_d_<register>, so the endpoints are the loads of those nets. A report
# with no limit of its own; the sign-off's slack check judges every path.
# Prints one "NEWPATH <register> <pin> setup <ns> hold <ns>" line an endpoint.

source [file join [file dirname [info script]] timing_session.tcl]

# ENDPOINTS
set block [ord::get_db_block]
set endpoints {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match "eco_net_d_*" $name] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend endpoints [list [string range $name 10 end] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if { [llength $endpoints] == 0 } {
  cannot_run "no net eco_net_d_* in $odb: not a database of a metal-only change"
}

foreach endpoint [lsort -index 0 $endpoints] {
  lassign $endpoint register pin_name
  set pin [get_pins $pin_name]
  set setup [worst_slack max -to $pin]
  set hold [worst_slack min -to $pin]
  puts "NEWPATH $register $pin_name setup $setup hold $hold"
}
