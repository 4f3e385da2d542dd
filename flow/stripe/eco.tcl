source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# routed partition
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base_results [file join [file dirname $::env(RESULTS_DIR)] base]
read_db $base_results/6_final.odb
read_sdc $base_results/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc db_inst {name} {
  sta::sta_to_db_inst [get_cells $name]
}

proc iterm {pin_name} {
  sta::sta_to_db_pin [get_pins $pin_name]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# the point just below a macro's halo, in front of one of its bottom pins
proc in_front_of {pin_name} {
  set box [[iterm $pin_name] getBBox]
  set macro [[[iterm $pin_name] getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {[$macro yMin] / double($::dbu) - $::halo - $::row_height}]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  expr {$cell ne "" && [[lindex $cell 0] is_buffer]}
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc port_point {port_name} {
  set box [[$::block findBTerm $port_name] getBBox]
  set core [$::block getCoreArea]
  set margin [expr {2 * $::row_height * $::dbu}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

remove_fillers
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The moved registers' nets cross the coefficient memory to their loads. Both routers see room
# on Metal4 between the macro's supply pins, where detailed routing then leaves shorts to them,
# so an obstruction there sends them round the memory, as the read wires went before. It leaves
# the Metal2 pins on the bottom edge free and goes once routing is done.
set coef0_box [[db_inst u_coef0.u_macro] getBBox]
set crossing_block [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
  [$coef0_box xMin] [expr {[$coef0_box yMin] + round(2 * $dbu)}] [$coef0_box xMax] [$coef0_box yMax]]

# scan hold path into u_coef0
# The fast corner misses hold by 11 ps on this one shift path; a delay cell on the scan input
# alone leaves the functional input and the other loads of the launching register as they are.
set endpoint {u_coef0.read_data[29]$_DFF_PN0_}
lassign [[db_inst $endpoint] getLocation] x y
insert_buffer -load_pins [get_pins $endpoint/SCD] -buffer_cell sg13g2_dlygate4sd3_1 \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name eco_scan_hold -net_name eco_scan_hold

# room for capture registers under the row buffer
# The keep-out over the upper coefficient memory ends 0.45 um into the row under the row
# buffer's cells and so blocks all of it. Ending it at the row's edge opens that row.
set row_buffer_box [[db_inst u_row_buffer.u_macro] getBBox]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] >= [$row_buffer_box yMin] || [$box yMax] < [$row_buffer_box yMin] - 4 * $halo * $dbu} continue
  set top [expr {$core_bottom + floor(([$box yMax] / double($dbu) - $core_bottom) / $row_height) * $row_height}]
  set keep_out [list [$box xMin] [$box yMin] [$box xMax] [expr {round($top * $dbu)}]]
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block {*}$keep_out
  puts "keep-out top lowered to $top um"
}

# capture registers to the memory pins
# The placer pulled these row buffer capture registers across the coefficient memory, 250 um
# from their pins: the long read wires break the macro's 64 fF output limit and the long leaf
# wires of their gated clock the 150 ps clock slew limit. They go into the row under the row
# buffer, in front of their pins, with the diodes on their inputs, and the wire buffers in front
# of them are removed, since the architecture captures every read at the macro pins. The second
# load of the coefficient memory's first bit moves from 280 um away to beside the first one,
# near its own clock leaf.
set moves {}
foreach bit {0 1 2 3 4 5 6 7 8 10 12 13} {
  set point [in_front_of "u_row_buffer.u_macro/A_DOUT\[$bit\]"]
  dict set moves "u_row_buffer.read_data\[$bit\]\$_DFF_PN0_" [list [expr {[lindex $point 0] - 8.4}] $top]
}
dict set moves {u_coef0.config_read_data[0]$_DFF_PN0_} {160.0 808.92}
set removed {}
dict for {name point} $moves {
  set register [db_inst $name]
  set wire_buffer [driver [[$register findITerm D] getNet]]
  if {[is_buffer $wire_buffer]} {
    set buffer_name [$wire_buffer getName]
    set cells [get_cells -quiet [string map {\\ {}} $buffer_name]]
    if {[llength $cells] != 1} { error "wire buffer $buffer_name not found" }
    remove_buffers $cells
    if {[$block findInst $buffer_name] ne "NULL"} { error "wire buffer $buffer_name is still there" }
    lappend removed $buffer_name
  }
  place_at $register {*}$point
  foreach load [[[$register findITerm D] getNet] getITerms] {
    if {[is_diode [$load getInst]]} { place_at [$load getInst] {*}$point }
  }
}
puts "wire buffers removed: $removed"

# Bits 10 and 12 keep reset nets whose other loads stay under the coefficient memory, and those
# nets ended with shorts over it. Both registers take the reset net of bit 15 in the same row
# instead, a buffered copy of rst_n as theirs are.
set channel_reset [[[db_inst {u_row_buffer.read_data[15]$_DFF_PN0_}] findITerm RESET_B] getNet]
foreach bit {10 12} {
  set term [[db_inst "u_row_buffer.read_data\[$bit\]\$_DFF_PN0_"] findITerm RESET_B]
  set old_reset [$term getNet]
  if {[$old_reset getWire] ne "NULL"} { odb::dbWire_destroy [$old_reset getWire] }
  $term disconnect
  $term connect $channel_reset
}

# memory enable drivers
# Both buf_2 drivers feed a 700 um net round the coefficient memory, and their far pins see 0.95 ns
# of slew at the slow corner; at buf_8 they see 0.34 ns. The faster read enable then misses
# hold at the row buffer by 17 ps at the fast corner, so a delay cell goes in front of its driver.
foreach pin_name {u_coef0.u_macro/A_BIST_REN u_row_buffer.u_macro/A_REN} {
  replace_cell [get_cells [[driver [[iterm $pin_name] getNet]] getName]] sg13g2_buf_8
}
set read_enable_driver [driver [[iterm u_row_buffer.u_macro/A_REN] getNet]]
lassign [$read_enable_driver getLocation] x y
insert_buffer -load_pins [get_pins [$read_enable_driver getName]/A] -buffer_cell sg13g2_dlygate4sd1_1 \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name eco_read_enable_hold -net_name eco_read_enable_hold
# The o21ai_1 on these address bits is the strongest of its kind and misses the slew limit by
# up to 27 ps.
foreach bit {5 6} {
  set pin_name "u_coef0.u_macro/A_ADDR\[$bit\]"
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_2 -location [in_front_of $pin_name] \
    -buffer_name eco_address_$bit -net_name eco_address_$bit
}

# scan port buffers
# Scan insertion connected these ports straight to scan flip-flops and their logic.
foreach port_name {scan_in[0] scan_in[3]} {
  insert_buffer -net $port_name -buffer_cell sg13g2_buf_4 \
    -location [port_point $port_name] -buffer_name eco_[string map {[ _ ] {}} $port_name] \
    -net_name eco_[string map {[ _ ] {}} $port_name]
}
foreach port_name {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  insert_buffer -load_pins [get_ports $port_name] -buffer_cell sg13g2_buf_4 \
    -location [port_point $port_name] -buffer_name eco_[string map {[ _ ] {}} $port_name] \
    -net_name eco_[string map {[ _ ] {}} $port_name]
}

# legalise new, moved and resized cells around the locked rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
dict for {name point} $moves {
  lassign [[db_inst $name] getLocation] x y
  puts "$name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# reroute every net of a changed cell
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
# Global routing on the routed database guides only the nets without wires.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
odb::dbObstruction_destroy $crossing_block

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_results/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
