# HAND-OFF VIEWS
# One session per corner: with several corners loaded, the fast view would
# take the slow corner's clock-to-output.
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# maximum RC at the slow corner, minimum at the fast one (flow/rc_corner.tcl)
source [file join [file dirname [info script]] rc_corner.tcl]
read_rc_corner_spef $::env(SPEF) $corner $out/$corner.spef

set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc

write_timing_model -library_name orvieto_bag_$corner $out/orvieto_bag_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/orvieto_bag.lef
}
