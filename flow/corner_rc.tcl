# Sign-off times the slow corner with maximum and the fast corner with minimum wire capacitance:
# its SPEFs of run 104 give a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at the
# fast one over the same nominal extraction. The platform's wire values and the flow's own
# extraction are nominal, and on run 104's repaired top they read a trace merge path 0.41 ns
# better at the slow corner than sign-off did (run 117).
set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# estimator wire capacitance at each loaded corner
proc scale_corner_rc {layers} {
  set per_um [sta::distance_ui_sta 1.0]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    if {![dict exists $::corner_capacitance $corner]} {
      utl::error FLW 970 "no wire capacitance factor for corner $corner"
    }
    set factor [dict get $::corner_capacitance $corner]
    foreach name $layers {
      set layer [[ord::get_db_tech] findLayer $name]
      set resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * $per_um}]]
      set capacitance [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * $per_um}]]
      set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance [expr {$factor * $capacitance}]
    }
    foreach kind {signal clock} {
      set short [expr {$kind eq "clock" ? "clk" : $kind}]
      set resistance [sta::resistance_sta_ui [expr {[est::wire_${short}_resistance $scene] * $per_um}]]
      set capacitance [sta::capacitance_sta_ui [expr {[est::wire_${short}_capacitance $scene] * $per_um}]]
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$factor * $capacitance}]
    }
  }
}

# a nominal SPEF with the corner's capacitance unit, written beside it
proc corner_spef {spef corner} {
  set factor [dict get $::corner_capacitance $corner]
  set scaled [file rootname $spef]_$corner.spef
  set source [open $spef]
  set target [open $scaled w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $target "*C_UNIT [expr {$value * $factor}] $unit"
      fcopy $source $target
      close $source
      close $target
      return $scaled
    }
    if {[string match {\*D_NET*} $line]} break
    puts $target $line
  }
  close $source
  close $target
  utl::error FLW 971 "no capacitance unit in the header of $spef"
}
