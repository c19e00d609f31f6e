# ONE CORNER OF THE ROUTED DESIGN ON THE SIGN-OFF'S SPEF
# Sourced at the top of a report script (tools/port_slacks.tcl,
# tools/new_paths.tcl): reads CORNER (slow or fast), LIBS, ODB, SPEF and SDC
# from the environment, loads them, and leaves corner, odb and the SDC's
# variables at the global level. A missing input stops the session with
# "CANNOT RUN" and exit 2.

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

# Worst slack in ns over every path group of the paths from or to the objects;
# direction is -from or -to. No path at all stops the session.
proc worst_slack { side direction objects } {
  set worst ""
  foreach path [find_timing_paths -path_delay $side $direction $objects -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    set what [get_full_name [lindex $objects 0]]
    if { [llength $objects] > 1 } {
      append what " and the ports of its group"
    }
    cannot_run "no $side path $direction $what"
  }
  return [format %.3f $worst]
}

# LIBRARIES, LAYOUT, PARASITICS
# The sign-off's SPEF of a corner already carries that corner's RC scale.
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

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $sdc
