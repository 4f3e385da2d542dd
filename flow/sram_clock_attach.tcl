# Every SRAM input needs about 1 ns of hold at the slow corner. Each SRAM's clock pins therefore
# take a buffer of their own in front of them, driven by the nearest tree buffer whose clock
# arrives 0.3 to 0.45 ns before the mean register arrival, so that the pins receive it about
# 0.2 to 0.35 ns early, and hold buffers cover the rest. Wired straight to the pins, a tree
# buffer 350 um away gave them up to 219 ps of slew, and the repair stage's leaf buffers then
# broke hold at 86 SRAM inputs (run 75). Behind their buffer and fed from a tree buffer 0.2 ns
# early, the row buffer's pins came so late that their hold buffers congested global routing
# (GRT-0232, run 76).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
puts "mean register arrival of clk at the slow corner: [format %.3f $mean] ns"

# A candidate must hang on the free clock, not behind a clock gate: its drivers up to the clk
# port are all buffers.
proc on_free_clock {inst} {
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }] 0]
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

# tree buffers by arrival
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![on_free_clock $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk slow]} {
      continue
    }
    set advance [expr {$mean - [sta::time_sta_ui [dict get $arrival clk slow]]}]
    if {$advance >= 0.3 && $advance <= 0.45} {
      lassign [$inst getLocation] x y
      lappend candidates [list $x $y $advance [$iterm getNet] [$inst getName]]
    }
  }
}
if {![llength $candidates]} {
  utl::error FLW 911 "no tree buffer reaches 0.3 to 0.45 ns before the mean register arrival"
}

# nearest candidate to each SRAM
set halo [expr {round($::env(STRIPE_HALO_UM) * $micron)}]
set sram_pins {}
foreach {iterm net_name} $::sram_clock_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
dict for {sram iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found sram_x sram_y
  set best {}
  foreach candidate $candidates {
    lassign $candidate x y advance net name
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net $name $advance]
    }
  }
  if {![llength $best]} {
    utl::error FLW 914 "no tree buffer with room for the clock pins of [$sram getName]"
  }
  lassign $best distance net name advance
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set box [$sram getBBox]
  if {$sram_y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - $halo - [$master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $halo}]
  }
  set buffer_name sram_clock_[string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation $sram_x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  [$buffer findITerm A] connect $net
  foreach iterm $iterms {
    $iterm connect $buffer_net
  }
  puts "[$sram getName]: clock from $name, [format %.3f $advance] ns early, [format %.0f [expr {double($distance) / $micron}]] um away"
}
estimate_parasitics -placement
