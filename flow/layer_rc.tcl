# LAYER PARASITICS AT THE SIGN-OFF'S RC CORNERS
# Read by every stage in place of the platform's RC file (LAYER_PARASITICS_FILE).
# The platform's values are nominal. Sign-off times the slow corner at maximum
# RC and the fast corner at minimum RC, its extraction's capacitance scaled by
# 1.12 and 0.88 (flow/rc_corner.tcl). Repair on nominal estimates left setup
# 0.35 ns optimistic against sign-off on the routed block (run signoff-1), so
# the estimates of placement, tree and global route take the same scaling.
# Resistance stays nominal, as in sign-off's files.
source [file join [file dirname [info script]] rc_corner.tcl]

set platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
source $platform_rc

set stream [open $platform_rc r]
set lines [split [read $stream] "\n"]
close $stream
set scaled 0
foreach corner {slow fast} {
  set scale [rc_corner_scale $corner]
  foreach line $lines {
    if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
            -> layer res cap] } {
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr { $cap * $scale }]
      incr scaled
    } elseif { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via res] } {
      set_layer_rc -corner $corner -via $via -resistance $res
    } elseif { [regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
                  -> kind res cap] } {
      set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr { $cap * $scale }]
      incr scaled
    }
  }
}
if { $scaled != 14 } {
  utl::error FLW 9803 "Scaled $scaled layer and wire values from $platform_rc, expected 7 for each corner."
}
puts "Layer and wire capacitance at x[rc_corner_scale slow] (slow) and x[rc_corner_scale fast] (fast) of $platform_rc"
