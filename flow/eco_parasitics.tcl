# PARASITICS OF THE ROUTED WIRES
# The slow corner takes maximum RC and the fast corner minimum RC, as
# sign-off models them: the nominal extraction with its capacitance scaled
# (flow/rc_corner.tcl), resistance as extracted, each via at the technology
# LEF's resistance (flow/cut_resistance.tcl).
source [file join [file dirname [info script]] rc_corner.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]

# Extraction re-encodes every net's wire in driver order. The detailed router
# reads some of those wires back as diagonal segments (DRT-1010) and the rest
# as shapes that short and break minimum area (run eco-3), so a database must
# not be extracted in a session that goes on to route it.
proc extract_rc_corners { name } {
  restore_cut_resistance $::env(TECH_LEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORT_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    write_rc_corner_spef $spef $corner $::env(REPORT_DIR)/${name}_$corner.spef
  }
}

proc read_rc_corners { name } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_DIR)/${name}_$corner.spef
  }
}
