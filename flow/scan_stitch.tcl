# Stitches the mux-D scan flip-flops into chains by location, after global placement without the
# pins. TEX_SCAN_CHAINS lists one clock and one chain number for each chain; the flip-flops of a
# clock are cut into as many chains as it has entries.
set ::scan_block [ord::get_db_block]
set ::scan_enable [$::scan_block findNet scan_en]

proc scan_output_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc stitch_chain {index flops} {
  set previous [[$::scan_block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    foreach pin {SCD SCE} {
      [$flop findITerm $pin] disconnect
    }
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $::scan_enable
    set previous [scan_output_net $flop]
  }

  # the RTL ties the scan output low until the chain exists
  set port [$::scan_block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# scan flip-flops by clock
set chains_by_clock {}
foreach {clock index} $::env(TEX_SCAN_CHAINS) {
  dict lappend chains_by_clock $clock $index
}

foreach clock [dict keys $chains_by_clock] {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdfr* [[$inst getMaster] getName]]} {
      dict set flops $inst 1
    }
  }

  # A synchronizer's first stage goes right before its second, so that its output reaches only
  # the second stage and no chain ends on it.
  set units {}
  set followers {}
  foreach flop [dict keys $flops] {
    if {![regexp {(^|[./])first(\[\d+\])?\$} [$flop getName]]} {
      continue
    }
    foreach sink [[scan_output_net $flop] getITerms] {
      set next [$sink getInst]
      if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "D" && [dict exists $flops $next]} {
        dict set followers $next $flop
        break
      }
    }
  }
  set paired {}
  dict for {second first} $followers {
    dict set paired $first 1
  }
  foreach flop [dict keys $flops] {
    if {[dict exists $paired $flop]} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $followers $flop]} {
      set unit [list [dict get $followers $flop] $flop]
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $unit]
  }

  # serpentine over bands of rows, west to east and back
  set band [expr {30 * [$::scan_block getDbUnitsPerMicron]}]
  set keyed {}
  foreach entry $units {
    lassign $entry x y unit
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # cut the serpentine into chains of equal length
  set indices [dict get $chains_by_clock $clock]
  set total [dict size $flops]
  set chain 0
  set stitched 0
  set members {}
  foreach entry $ordered {
    set unit [lindex $entry 2]
    set share [expr {($chain + 1) * $total / [llength $indices]}]
    if {$stitched + [llength $members] >= $share && $chain < [llength $indices] - 1} {
      stitch_chain [lindex $indices $chain] $members
      puts "scan chain [lindex $indices $chain]: $clock, [llength $members] flip-flops"
      incr chain
      incr stitched [llength $members]
      set members {}
    }
    lappend members {*}$unit
  }
  stitch_chain [lindex $indices $chain] $members
  puts "scan chain [lindex $indices $chain]: $clock, [llength $members] flip-flops"
}
