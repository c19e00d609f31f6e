# NEW PATHS OF A METAL-ONLY CHANGE
# Worst setup and hold slack at the D pin of every register that a metal-only
# change made or changed, in one mode at one corner, on the sign-off's SPEF of
# that corner. flow/eco_spares.tcl names the net into each such D pin
# eco_net_d_<register>, so the endpoints are the loads of those nets. A report
# with no limit of its own; the sign-off's slack check judges every path.
# Prints one "NEWPATH <register> <pin> setup <ns> hold <ns>" line an endpoint.

proc cannot_run { message } {
  puts "CANNOT RUN $message"
  exit 2
}

proc require_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc require_file { path } {
  if { ![file isfile $path] } {
    cannot_run "no file $path"
  }
  return $path
}

# LIBRARIES, LAYOUT, PARASITICS
set corner [require_env CORNER]
if { $corner ni {slow fast} } {
  cannot_run "CORNER is $corner, expected slow or fast"
}
set libs [lmap lib [require_env LIBS] { require_file $lib }]
set odb [require_file [require_env ODB]]
set spef [require_file [require_env SPEF]]
set sdc [require_file [require_env SDC]]
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $sdc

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
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if { [llength $paths] == 0 } {
      cannot_run "no $side path to $pin_name"
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    lappend slacks [format %.3f $worst]
  }
  puts "NEWPATH $register $pin_name setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
