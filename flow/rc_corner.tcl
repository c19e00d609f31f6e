# RC CORNERS
# Sign-off times the slow corner at maximum RC and the fast corner at minimum
# RC: the nominal extraction with its capacitance scaled, C_UNIT 1.12 PF and
# 0.88 PF in the headers of its SPEF files. The flow's reports and views take
# the same scaling of its own nominal extraction.
proc rc_corner_scale { corner } {
  return [dict get {slow 1.12 fast 0.88} $corner]
}

# Writes the nominal SPEF at one corner's capacitance scale to scaled_path.
proc write_rc_corner_spef { nominal corner scaled_path } {
  set scale [rc_corner_scale $corner]
  set in [open $nominal r]
  set out [open $scaled_path w]
  set found 0
  while { [gets $in line] >= 0 } {
    if { !$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line] } {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if { !$found } {
    file delete $scaled_path
    error "$nominal has no *C_UNIT 1 PF line to scale"
  }
}

# Reads the nominal SPEF at one corner's capacitance scale, through a
# scaled copy at scaled_path that is deleted once read.
proc read_rc_corner_spef { nominal corner scaled_path } {
  write_rc_corner_spef $nominal $corner $scaled_path
  read_spef $scaled_path
  file delete $scaled_path
}
