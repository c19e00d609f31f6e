# HAND-OFF VIEWS
# One session per mode and corner: with several corners loaded, the fast
# view would take the slow corner's clock-to-output.
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Maximum RC at the slow corner, minimum at the fast one (flow/rc_corner.tcl).
# The functional sessions keep their corner's file as a view.
source [file join [file dirname [info script]] rc_corner.tcl]
if { $mode eq "func" } {
  write_rc_corner_spef $::env(SPEF) $corner $out/orvieto_bag_$corner.spef
  read_spef $out/orvieto_bag_$corner.spef
} else {
  read_rc_corner_spef $::env(SPEF) $corner $out/$mode.$corner.spef
}

# CONSTRAINTS
# The views leave out the input driver that the block's own sign-off assumes:
# write_timing_model would count it into every arc, and the chip's drivers
# take its place.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell { args } {}

# The SDC's output load is dropped while the SDC is read. at_mean_arrival
# times the block inside the SDC, and the reduced parasitics of each output
# net keep the 20 fF seen then through set_load 0 and write_timing_model,
# which would add it to every clock-to-output arc ahead of the chip's own load.
rename set_load block_set_load
proc set_load { args } {}
set ::clock_tree_built 1
set ::timing_model_view 1
set ::SIGNOFF_ROLE $corner
read_sdc constraints/$mode.sdc
rename set_load {}
rename block_set_load set_load

# The chip reads the mode's constraints without the block's assumed driver
# and load, since its own cells take their place.
if { $corner eq "slow" } {
  write_sdc -no_timestamp -digits 4 $out/orvieto_bag_$mode.sdc
}

# write_timing_model leaves the derates out of every arc, so the session
# times at nominal delay too, and the chip derates the block as its own cells.
unset_timing_derate
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name orvieto_bag_${mode}_$corner $out/orvieto_bag_${mode}_$corner.lib

# LEF AND NETLISTS
if { $mode eq "func" && $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/orvieto_bag.lef

  # Fill and decap cells have supply pins only, so they stay out of both netlists.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          set signal 1
          break
        }
      }
      if { !$signal } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/orvieto_bag.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/orvieto_bag_pg.v
}
