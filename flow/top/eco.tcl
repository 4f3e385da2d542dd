source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# routed top with sign-off's parasitics, one SPEF for each corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed_results [file join [file dirname $::env(RESULTS_DIR)] $::env(TEX_ECO_SOURCE)]
read_db $routed_results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
proc read_signoff_parasitics {} {
  foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain $::env(TEX_SIGNOFF_PARASITICS)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 960 "expected one $corner SPEF in $::env(TEX_SIGNOFF_PARASITICS), found [llength $spef]"
    }
    read_spef -corner $corner [lindex $spef 0]
  }
}
read_signoff_parasitics

# Port budgets count from the registers' mean clock arrival, so the constraints are read on the
# extracted tree, as sign-off reads them.
set ::clock_tree_built 1
source $::env(TEX_ROOT)/constraints/tex_top/flow.sdc
source $::env(TEX_ROOT)/constraints/tex_top/crossings.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc eco_name {prefix object} {
  return ${prefix}_[string trim [regsub -all {[^A-Za-z0-9]+} $object _] _]
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

remove_fillers
set routed [placement_snapshot]
# antennas on the routed wires, before any cell moves off them
set antenna_report $::env(REPORTS_DIR)/6_eco_antennas_before.log
check_antennas -report_file $antenna_report

# The incremental route starts before any edit: a balance buffer's net made before it was left
# unrouted (run 64).
global_route -start_incremental

# The reset trees and scan_mode keep their own buffering (reset_tree.tcl), and the nets of input
# ports are left so that a hold delay cell goes after the port's buffer and not on the port's
# own wire. Repair leaves both; routing releases them (pre_detail_route.tcl).
proc hold_nets {} {
  set held 0
  foreach inst [$::block getInsts] {
    if {![regexp {^(reset_tree|scan_mode_tree)_|^scan_mode_input$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
      }
    }
  }
  foreach port [$::block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "nets held from repair: $held"
}

# register clock pins far from their leaf buffer
# The tree builder puts leaf buffers at the points of its H-tree, and tck's registers are few and
# spread, so a leaf buffer stood 1,100 um from its registers and their clock pins saw 163 ps at
# the typical corner (run 52). A leaf with a clock pin over 150 ps at the slow corner has its
# buffer, and the tree's dummy loads beside it, moved to the centre of its registers; the
# typical limit is 150 ps.
set leaves {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew <= 0.15} continue
  dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
}
foreach net_name [dict keys $leaves] {
  set net [$block findNet $net_name]
  set registers {}
  set others {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[[[$term getInst] getMaster] isSequential]} {
      lappend registers [$term getInst]
    } else {
      lappend others [$term getInst]
    }
  }
  set x 0
  set y 0
  foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    incr x [expr {$inst_x / [llength $registers]}]
    incr y [expr {$inst_y / [llength $registers]}]
  }
  puts "leaf $net_name: [$driver getName] and [llength $others] dummy loads moved to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  foreach inst [concat $driver $others] {
    $inst setLocation $x $y
  }
}

# clk regions on the extracted route
# The tree stage matched the regions' mean arrivals on a global route, but on sign-off's
# extraction of run 56 the partitions' clock pins arrived 0.34 ns apart and the south-west region
# 0.72 ns before the latest partition, so the flat skew was 0.929 ns (run 59). Here the partitions
# are brought to within 0.07 ns of their common mean, and each other region to between 0.47 ns
# before that mean and 0.07 ns after it, one balance buffer added or taken away a round. A
# partition's sinks reach 0.49 ns before the mean that its view gives (its SRAMs, run 59), so
# such a region stays within their spread. Matching every region to the latest one instead put
# buffers in the crowded mouth of the centre channel, whose detoured wires made two regions
# 0.3 ns late (run 65), and raising the south-west region further took the setup margin of the
# trace merge, whose paths run from there to the south-centre region (runs 66 and 67).
source $::env(TEX_ROOT)/flow/top/clock_balance.tcl

set ::clock_roots [clock_roots]
set means [region_means]
set first $means
set partitions [dict values [dict filter $means key u_stripe_*]]
set centre [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
set moves {}
set reconnected {}
for {set round 0} {$round < 6} {incr round} {
  set changed {}
  dict for {region mean} $means {
    set low [expr {$centre - ([string match u_stripe_* $region] ? 0.07 : 0.47)}]
    set high [expr {$centre + 0.07}]
    set root [dict get $::clock_roots $region]
    set move [expr {$mean < $low ? 1 : ($mean > $high ? -1 : 0)}]
    # a region that would turn back stays where it is
    if {$move == 0 || ([dict exists $moves $region] && [dict get $moves $region] != $move)} continue
    if {$move > 0} {
      set buffer [delay_before $root sg13g2_buf_4]
      lappend reconnected [[[$buffer findITerm A] getNet] getName]
    } elseif {[remove_before $root]} {
      lappend reconnected [[[$root findITerm A] getNet] getName]
    } else {
      continue
    }
    dict set moves $region $move
    dict set changed $region $move
  }
  if {![dict size $changed]} break
  set means [region_means]
  puts "clk balance round $round: $changed"
}

# A net that the loop reconnects keeps sign-off's wires to its old load. The buffer removed before
# u_stripe_1 stood 200 um from its driver, so the driver's net kept 23 fF of wire with the root
# 30 um away, and resizing that driver read +0.189 ns against +0.110 ns on the route (run 95). Such
# nets are estimated from placement instead. The single-net estimate crashes until the whole block
# has been estimated once, so sign-off's parasitics are read again in between.
if {[llength $reconnected]} {
  estimate_parasitics -placement
  read_signoff_parasitics
  foreach name $reconnected {
    if {[$block findNet $name] ne "NULL"} { est::estimate_parasitic_net [get_nets $name] }
  }
  sta::delays_invalid
  set means [region_means]
}

# A balance buffer moves a region by 0.13 to 0.29 ns, more than a partition's window, and the
# loop above left u_stripe_1 0.16 ns before the others, for a flat skew of 0.761 ns (run 89); a
# step back made it as late (run 91). A partition more than 0.02 ns from the partitions' mean
# after the loop therefore has the balance buffers before its root resized one at a time, which
# keeps their wires and so their extracted parasitics, for as long as each change brings it
# nearer that mean. Each partition's sinks spread over 0.63 ns after its pin, so the pins must
# arrive within about 0.05 ns of each other for the flat skew limit of 0.7 ns: with the window
# of 0.07 ns around the mean taken before the loop, u_stripe_3 came 0.08 ns before u_stripe_1
# and the flat skew was 0.719 ns (run 118).
set partitions [dict values [dict filter $means key u_stripe_*]]
set centre [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
dict for {region mean} $means {
  if {![string match u_stripe_* $region] || abs($mean - $centre) <= 0.02} continue
  set sizes [expr {$mean < $centre ? {sg13g2_buf_2 sg13g2_buf_1} : {sg13g2_buf_8 sg13g2_buf_16}}]
  set best $mean
  foreach size $sizes {
    foreach buffer [balance_chain [dict get $::clock_roots $region]] {
      if {abs($best - $centre) <= 0.02} break
      set old [[$buffer getMaster] getName]
      replace_cell [get_cells [$buffer getName]] $size
      set trial [region_mean $region]
      if {abs($trial - $centre) < abs($best - $centre)} {
        puts [format "clk balance resize: %s %s %s to %s, %.3f ns to %.3f ns" $region [$buffer getName] $old $size $best $trial]
        set best $trial
      } else {
        replace_cell [get_cells [$buffer getName]] $old
      }
    }
  }
}
set means [region_means]
dict for {region mean} $means {
  puts [format "clk region %s: mean arrival %.3f ns at the slow corner, %.3f before" $region $mean [dict get $first $region]]
}

source $::env(TEX_ROOT)/flow/top/fence_inputs.tcl

# reset tree loads that feed another reset
# In scan mode each partition's reset synchronizer passes the clk reset through, so rst_n reaches
# the partitions' reset pins through two bypass multiplexers. The reset tree gave the second
# multiplexer's input the full depth of the clk reset's tree, seven buffers and 1.9 ns, and flat
# timing of the shift mode missed the 7 ns bound from rst_n by 0.948 ns (run 59). A reset tree
# load that is a gate input more than three buffers deep gets a repeater chain of its own from
# the tree's source, one repeater every 500 um, where that takes fewer buffers.
set bypasses {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match reset_tree_* [[$driver getInst] getName]]} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$term isOutputSignal] || [is_buffer $inst] || [is_diode $inst] || [$master isBlock]} continue
    if {[$master isSequential] && [[$term getMTerm] getName] eq "RESET_B"} continue
    set source $net
    set depth 0
    while {[set above [net_driver $source]] ne "NULL" && [is_buffer [$above getInst]]} {
      set source [[[$above getInst] findITerm A] getNet]
      incr depth
    }
    if {$depth > 3} { lappend bypasses [list $term $source $depth] }
  }
}
set index 0
foreach bypass $bypasses {
  lassign $bypass term source depth
  set from [net_driver $source]
  if {$from eq "NULL"} {
    set box [[lindex [$source getBTerms] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[$from getInst] getLocation] x0 y0
  }
  lassign [[$term getInst] getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / (500.0 * $dbu))))}]
  if {$count >= $depth} continue
  set net $source
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {round($x0 + ($x1 > $x0 ? $along : -$along))}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0)))}]
    }
    set name reset_tree_bypass_${index}_$step
    set master [[ord::get_db] findMaster [expr {$step == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]]
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm X] connect $net
  }
  $term disconnect
  $term connect $net
  puts "reset bypass $index: [[$term getInst] getName]/[[$term getMTerm] getName] was $depth buffers from [$source getName], now $count repeaters over [expr {$length / $dbu}] um"
  incr index
}

# antenna gates
# Long pass-through wires end at a hold delay cell, and nets across the partition row at a
# buffer; diodes that repair put beside them joined the net only on Metal5 (run 52). A buffer
# gate is therefore widened and another cell gets a buffer in front of it, since the allowed
# wire grows with the gate area. The input capacitance stands for the gate area, and the gate
# is made 1.3 times what the worst layer's ratio asks.
proc antenna_pins {report} {
  set ratios {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {ratio:\s+([0-9.]+)\s*$} $line -> value]} { set last $value; continue }
    if {[regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> required]} {
      set factor [expr {$last / $required}]
      if {![dict exists $ratios $pin] || [dict get $ratios $pin] < $factor} { dict set ratios $pin $factor }
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 962 "antenna report line not understood: $line"
    }
  }
  close $channel
  return $ratios
}

proc input_capacitance {master} {
  get_property [lindex [get_lib_pins -of_objects [lindex [get_lib_cells $master] 0] -filter "direction == input"] 0] capacitance
}

proc mend_antennas {report skip} {
  mend_pins [antenna_pins $report] $skip
}

proc mend_pins {ratios skip} {
  set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  dict for {pin_name factor} $ratios {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { utl::error FLW 961 "antenna report names $pin_name, which is not a pin" }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $skip} continue
    set master [get_property $cell ref_name]
    set needed [expr {1.3 * $factor * [input_capacitance $master]}]
    set choice [lindex $buffers end]
    foreach candidate $buffers {
      if {[input_capacitance $candidate] >= $needed} { set choice $candidate; break }
    }
    if {$master in $buffers} {
      puts "antenna: $pin_name at [format %.2f $factor] times the ratio, $master to $choice"
      replace_cell $cell $choice
    } else {
      # The buffer is made in odb: insert_buffer stops with EST-0104 on sign-off's parasitics (run 127).
      set name [eco_name eco_antenna $pin_name]
      puts "antenna: $pin_name at [format %.2f $factor] times the ratio, $choice in front of $master"
      set load [sta::sta_to_db_inst $cell]
      set term [sta::sta_to_db_pin $pin]
      set net [$term getNet]
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $choice] $name]
      set buffered [odb::dbNet_create $::block ${name}_net]
      $term disconnect
      $term connect $buffered
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      $buffer setLocation {*}[$load getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
}

# Cells that resizing adds join no fence, and around the pass-through's fences the rows are
# full, so hold delay cells and diodes of its inputs stood up to 250 um from their register.
# A new cell joins the fence of a cell that it drives or is driven by.
proc join_fences {snapshot} {
  foreach inst [$::block getInsts] {
    if {[dict exists $snapshot [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          $group addInst $inst
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} break
    }
  }
}

# Legalise the new, moved and resized cells around the locked rest, then route every net of a
# changed cell again on top of the incremental global route.
proc route_changes {snapshot} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  set touched {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "cells changed [llength $changed], nets to route again [dict size $touched]"
  source $::env(TEX_ROOT)/flow/pre_detail_route.tcl
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::route_arguments
}

# fenced registers' input paths
set chained [fence_inputs]

mend_antennas $antenna_report $chained

# The stricter deck (scripts/strict_antenna.py) marked these two gates on run 126's repaired top,
# at ratios of 200.1 and 202.1, where check_antennas counts a driver's diffusion that only a higher
# metal joins. Both cells come from the route that this stage starts from, so their names hold.
mend_pins {fanout18442/A 1.0005 hold18829/A 1.0105} {}
join_fences $routed

hold_nets

# Nets that an edit changes lose sign-off's parasitics. Without an estimate the resizer took them
# as bare pins, and a trace merge path that it repaired to +0.18 ns read -0.02 ns on sign-off's
# extraction (run 67). So every net is estimated from placement here and sign-off's extraction
# read over it again. This comes after the edits made in odb, since cells made after an estimate
# stop the resizer with EST-0104.
estimate_parasitics -placement
read_signoff_parasitics

# Setup and hold at every corner; changed nets are estimated from placement, as above. Setup
# takes the flow's margin of 0.2 ns: with 0.05 ns, the trace merge path that repair brought to
# +0.10 ns read -0.07 ns after one route of run 51's edits and +0.11 ns after another (run 55).
# Buffer removal is left out: on run 56 it crashed the resizer (signal 11 in stitchTrees).
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
join_fences $routed

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
route_changes $routed

# second round on the new route: the wires that were moved or shortened are extracted again for
# hold, and the antennas checked on the new wires
set rerouted [placement_snapshot]
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_routed.log
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $::env(RESULTS_DIR)/6_eco.spef $corner]
}
puts "clk region means on the repaired route: [dict map {region mean} [region_means] {format %.3f $mean}]"
global_route -start_incremental
hold_nets
# The new routes of the first round's edits left a trace merge path 0.097 ns short of setup in
# sign-off (run 104), so setup is repaired again here, before hold, with the same margin. On
# nominal capacitance this round found no setup violation there (worst +0.243 ns, run 104).
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source $::env(TEX_ROOT)/flow/pre_detail_route.tcl
mend_antennas $::env(REPORTS_DIR)/6_eco_antennas_routed.log {}
join_fences $rerouted
route_changes $rerouted
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
