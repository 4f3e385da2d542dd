set skew_limit 0.7
set insertion_limit 5.1
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set clock_report [open $reports/clock.rpt w]
proc say {text} {
  puts $text
  puts $::clock_report $text
}

# Arrival of clk's rising edge at a pin in ns, earliest or latest over its paths; empty where clk
# does not reach it. The pin's rising transition is taken, or its falling one behind an inverting tree.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} { lappend found [expr {[$path arrival] * 1e9}] }
    }
    $paths finish
    if {[llength $found]} break
  }
  if {![llength $found]} { return "" }
  return [tcl::mathfunc::$side {*}$found]
}

# The early and late arrivals differ by the SDC's 5% derates on either side, so their midpoint is the
# arrival without on-chip variation. Arrivals count from the clk port.
proc arrival {pin} {
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} { return "" }
  return [expr {($early + $late) / 2.0 - $::port_arrival}]
}

proc statistics {entries} {
  set times [lmap entry $entries { lindex $entry 1 }]
  set order [lsort -real -index 1 $entries]
  return [dict create count [llength $times] min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    earliest [lindex $order 0 0] latest [lindex $order end 0]]
}

set port_arrival 0.0
set port_arrival [arrival [[sta::top_instance] find_pin clk]]
if {$port_arrival eq ""} { stop "clk reaches no clock pin" }

# sinks: register and SRAM clock pins reached by clk (all_registers leaves the clock gates out)
set registers {}
set sram_pins {}
set other_clocks 0
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [[[$pin instance] liberty_cell] name]]} continue
  set time [arrival $pin]
  if {$time eq ""} {
    incr other_clocks
    continue
  }
  lappend registers [list [get_full_name $pin] $time [level [get_full_name $pin]]]
}
set unreached {}
foreach instance [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach name $sram_clock_pins {
    set pin [get_pins -quiet [get_full_name $instance]/$name]
    if {$pin eq ""} continue
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    lappend sram_pins [list [get_full_name $pin] $time [level [get_full_name $pin]]]
  }
}
if {![llength $registers]} { stop "clk reaches no register" }

set all [statistics [concat $registers $sram_pins]]
set flops [statistics $registers]
set skew [expr {[dict get $all max] - [dict get $all min]}]
set register_skew [expr {[dict get $flops max] - [dict get $flops min]}]
set insertion [dict get $all max]
set mean_register [dict get $flops mean]

say "\nCLOCK clk, corner $corner, parasitics $parasitics, arrivals from the clk port (its own arrival [format %.3f $port_arrival] ns)"
say "CLOCK [llength $registers] register clock pins, [llength $sram_pins] SRAM clock pins; left out: $other_clocks registers of other clocks"
if {[llength $unreached]} { say "CLOCK SRAM clock pins that clk does not reach: $unreached" }
say [format "  %-22s %6s %8s %8s %8s %8s" sinks count min max mean spread]
foreach {label figures} [list "registers and SRAMs" $all registers $flops] {
  say [format "  %-22s %6d %8.3f %8.3f %8.3f %8.3f" $label [dict get $figures count] [dict get $figures min] \
    [dict get $figures max] [dict get $figures mean] [expr {[dict get $figures max] - [dict get $figures min]}]]
}
say "  earliest [dict get $all earliest]"
say "  latest   [dict get $all latest]"

# spread per level
set levels [concat top $stripes]
say "\nper level"
say [format "  %-12s %6s %8s %8s %8s %10s %10s" level sinks min max spread "flop mean" "flop spread"]
foreach name $levels {
  set entries [lsearch -all -inline -exact -index 2 [concat $registers $sram_pins] $name]
  set local [lsearch -all -inline -exact -index 2 $registers $name]
  if {![llength $local]} continue
  set figures [statistics $entries]
  set local_figures [statistics $local]
  set local_mean($name) [dict get $local_figures mean]
  set level_max($name) [dict get $figures max]
  say [format "  %-12s %6d %8.3f %8.3f %8.3f %10.3f %10.3f" $name [dict get $figures count] [dict get $figures min] \
    [dict get $figures max] [expr {[dict get $figures max] - [dict get $figures min]}] $local_mean($name) \
    [expr {[dict get $local_figures max] - [dict get $local_figures min]}]]
}

# partition clock pins, taken at the first cell inputs on the partition's clk net
say "\npartition clk pins against the mean register arrival [format %.3f $mean_register] ns"
say [format "  %-12s %8s %8s %10s %10s  %s" partition arrival offset "top flops" "inside" "first load"]
foreach instance $stripes {
  set entries {}
  set pins [[get_nets $instance/clk] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![$pin is_load]} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend entries [list [get_full_name $pin] $time] }
  }
  $pins finish
  if {![llength $entries]} {
    say "  $instance: clk reaches no cell on its clk net"
    continue
  }
  lassign [lindex [lsort -real -index 1 $entries] 0] first time
  say [format "  %-12s %8.3f %8.3f %10.3f %10.3f  %s" $instance $time [expr {$time - $mean_register}] \
    [expr {$time - $local_mean(top)}] [expr {$level_max($instance) - $time}] $first]
}
say "  offset against all registers, top flops against the top's own, inside is the partition's latest sink after the pin"

# SRAM clock pins; the plan takes them 0.2 to 0.3 ns ahead of the registers
say "\nSRAM clock pins against the mean register arrival, all levels and own level"
say [format "  %-50s %8s %8s %8s  %s" pin arrival all level "0.2 to 0.3 early"]
foreach entry [lsort -index 0 $sram_pins] {
  lassign $entry name time group
  set offset [expr {$time - $mean_register}]
  set window [expr {$offset <= -0.2 && $offset >= -0.3 ? "yes" : "no"}]
  say [format "  %-50s %8.3f %8.3f %8.3f  %s" $name $time $offset [expr {$time - $local_mean($group)}] $window]
}

set clock_limits_met [expr {$skew <= $skew_limit && $insertion <= $insertion_limit && ![llength $unreached]}]
set clock_verdict [expr {$clock_limits_met ? "PASS" : "FAIL"}]
say "\nCLOCK skew [format %.3f $skew] ns (limit $skew_limit), registers alone [format %.3f $register_skew] ns,\
  insertion [format %.3f $insertion] ns (limit $insertion_limit): $clock_verdict"
close $clock_report

set summary [open $reports/clock.txt w]
puts $summary [format "%-5s %-10s %6d %5d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f  %s" $corner $parasitics [llength $registers] \
  [llength $sram_pins] [dict get $all min] [dict get $all max] [dict get $all mean] $skew $register_skew $insertion $clock_verdict]
close $summary
