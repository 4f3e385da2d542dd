set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set synthesized [expr {[info exists ::env(CHECK_SYNTH_ODB)] ? $::env(CHECK_SYNTH_ODB) : "$::env(RESULTS_DIR)/1_synth.odb"}]
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
set ratio [expr {[$core dy] / double([$core dx])}]
if {abs($ratio - 1.3) <= 0.05} {
  pass "core [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um, 1:[format %.3f $ratio]"
} else {
  fail "core aspect 1:[format %.3f $ratio], the plan asks about 1:1.3"
}

# starting utilization: synthesized cells without buffers, as the floorplan takes them, and the macros
set start [odb::dbDatabase_create]
odb::read_db $start $synthesized
set start_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} continue
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_utilization [expr {100.0 * $start_area / $core_area}]
if {abs($start_utilization - 52.0) <= 2.0} {
  pass "starting utilization [format %.1f $start_utilization]% (cells and macros over the core)"
} else {
  fail "starting utilization [format %.1f $start_utilization]%, the plan starts at 52%"
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "     placed utilization [format %.1f [expr {100.0 * $placed_area / $core_area}]]%"

# macros: placement, orientation and pin edges
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [string range [[$inst getMaster] getName] 0 19] $inst
  }
}
set row_buffer [lindex [dict get $macros RM_IHPSG13_2P_256x32] 0]
set coefficients [dict get $macros RM_IHPSG13_1P_256x48]
set region_map [lindex [dict get $macros RM_IHPSG13_1P_256x16] 0]
if {[llength [dict get $macros RM_IHPSG13_2P_256x32]] == 1 && [llength $coefficients] == 2 &&
    [llength [dict get $macros RM_IHPSG13_1P_256x16]] == 1} {
  pass "one row buffer, two coefficient memories, one region map"
} else {
  fail "macro count differs from the plan"
}
set box [$row_buffer getBBox]
if {[$row_buffer getOrient] eq "R0" && [$box yMax] == [$core yMax]} {
  pass "row buffer R0 at the north edge, pins facing south"
} else {
  fail "row buffer [$row_buffer getOrient] with its top at [um [$box yMax]] um, expected R0 at the north edge"
}
set upper [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $coefficients] 0]
set lower [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $coefficients] 1]
if {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && [[$upper getBBox] yMin] > [[$lower getBBox] yMax]} {
  set band [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
  pass "coefficient memories R0 over MX, pin edges facing across a band of [format %.1f $band] um"
} else {
  fail "coefficient memories [$upper getOrient] over [$lower getOrient], expected R0 over MX with pins facing"
}
set map_box [$region_map getBBox]
if {[$region_map getOrient] eq "MX" && [$map_box yMax] == [[$lower getBBox] yMax]} {
  pass "region map MX beside the lower coefficient memory, pins facing the band"
} else {
  fail "region map [$region_map getOrient] at [um [$map_box yMin]] um, expected MX in the band's lower row"
}
foreach inst [concat $row_buffer $coefficients $region_map] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {int($::env(STRIPE_HALO_UM) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [concat $row_buffer $coefficients $region_map] {
  set box [$inst getBBox]
  set xl [expr {[$box xMin] - $halo}]
  set yl [expr {[$box yMin] - $halo}]
  set xh [expr {[$box xMax] + $halo}]
  set yh [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $xh && [$r xMax] > $xl && [$r yMin] < $yh && [$r yMax] > $yl} {
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set c [$cell getBBox]
    if {[$c xMin] < $xh && [$c xMax] > $xl && [$c yMin] < $yh && [$c yMax] > $yl} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "macro keep-outs of $::env(STRIPE_HALO_UM) um hold no row and no cell"
} else {
  fail "$intruders rows or cells lie within a macro keep-out"
}

# pins: sides and layers
set sides {
  north {cfg_* bist_* scan_* strap_* clk rst_n pix_*}
  south {res_*}
  west {lkw_*}
  east {lke_*}
}
set misplaced {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend misplaced "$name on $layer"
  }
  set side ""
  if {[$pin_box yMax] == [$die yMax]} { set side north }
  if {[$pin_box yMin] == [$die yMin]} { set side south }
  if {[$pin_box xMin] == [$die xMin]} { set side west }
  if {[$pin_box xMax] == [$die xMax]} { set side east }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on the $side edge, not the $wanted"
  }
  dict set heights $name [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}
if {![llength $misplaced]} {
  pass "every signal pin on its side, on Metal2 to Metal5"
} else {
  fail "pins off their side or layer: [lrange $misplaced 0 9]"
}
set unmatched {}
dict for {name y} $heights {
  if {[regexp {^lkw_in_(.*)$} $name -> rest] && [dict get $heights lke_out_$rest] != $y} { lappend unmatched $name }
  if {[regexp {^lkw_out_(.*)$} $name -> rest] && [dict get $heights lke_in_$rest] != $y} { lappend unmatched $name }
}
if {![llength $unmatched]} {
  pass "each link output at the height of the matching input on the other edge"
} else {
  fail "link pins without a partner at their height: [lrange $unmatched 0 9]"
}

# supply pins on TopMetal1 and nothing on TopMetal2
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        dict incr supply_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} { dict incr supply_layers TopMetal2-wire }
    }
  }
}
if {[dict keys $supply_layers] eq {TopMetal1}} {
  pass "supply pins on TopMetal1 only ([dict get $supply_layers TopMetal1] shapes), no TopMetal2"
} else {
  fail "supply pins and wires on [dict keys $supply_layers], expected TopMetal1 only"
}

# routing layers of the flow
if {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2} && $::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  pass "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
  fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the plan allows Metal1 to Metal5"
}

# scan: mux-D flops throughout and four chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {![llength $plain] && [llength $scan_flops]} {
  pass "[llength $scan_flops] flip-flops, all mux-D scan flops"
} else {
  fail "[llength $plain] flip-flops without scan, such as [lrange $plain 0 4]"
}
set scan_ports [llength [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_(in|out)\[[0-3]\]$} [$bterm getName]] ? 1 : [continue]}
}]]
set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr stitched }
}
if {$scan_ports != 8} {
  fail "$scan_ports of the eight scan_in and scan_out ports"
} elseif {$stitched == 0} {
  puts "note four chains: scan_in\[3:0\] and scan_out\[3:0\] present, chains not stitched yet"
} else {
  set heads 0
  foreach k {0 1 2 3} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { incr heads }
    }
  }
  if {$heads == 4 && $stitched == [llength $scan_flops]} {
    pass "four chains from scan_in\[3:0\] through all [llength $scan_flops] scan flops"
  } else {
    fail "$heads chain heads on scan_in, $stitched of [llength $scan_flops] flops stitched"
  }
}

if {$failures} {
  utl::error FLW 990 "$failures floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
