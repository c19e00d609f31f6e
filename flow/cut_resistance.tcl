# CUT RESISTANCE FOR EXTRACTION
# The platform's RC settings, read with every stage, give the vias 2 ohm
# (Via1 to Via4) for the placer's and router's estimates, and that value
# stays in the database. The technology LEF gives each cut layer its own
# resistance (20 ohm a via on Via1 to Via4). Before extraction each cut layer
# gets the LEF's value back, so that the SPEF of the flow and of the hand-off
# counts the vias as the kit states them.
proc restore_cut_resistance { tech_lef } {
  set tech [ord::get_db_tech]
  set stream [open $tech_lef r]
  set restored 0
  set layer_name ""
  set is_cut 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer_name $name
      set is_cut 0
    } elseif { $layer_name ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name } {
      set layer_name ""
    } elseif { $layer_name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set is_cut 1
    } elseif { $layer_name ne "" && $is_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } {
        utl::error FLW 9801 "Cut layer $layer_name of $tech_lef is not in the database."
      }
      $layer setResistance $ohms
      puts "Cut layer $layer_name: $ohms ohm per cut (technology LEF)"
      incr restored
    }
  }
  close $stream
  if { $restored == 0 } {
    utl::error FLW 9802 "No cut layer resistance was found in $tech_lef."
  }
}

restore_cut_resistance $::env(TECH_LEF)
