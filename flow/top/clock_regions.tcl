# The partitions block every signal layer, and a tree built over the whole core crossed the row
# 68 times (runs/008). The clk sinks are therefore split at the row: the north strip, the west
# column and the partitions hang on clock_north, the south strip on clock_south, and a single
# trunk down the centre channel feeds clock_south. Each region gets a tree of its own.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wall_y0 [expr {round($floorplan::stripe_y * $dbu)}]

# The buffer is named after its net with a suffix, since a Verilog netlist cannot give an
# instance and a net one name.
proc clock_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# roots beside the clk port and at the south end of the centre channel
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - round(12 * $dbu)}]
set root [clock_buffer clock_root $port_x $root_y]
set north [clock_buffer clock_north $port_x [expr {$root_y - round(8 * $dbu)}]]
set south [clock_buffer clock_south [expr {round($floorplan::centre * $dbu)}] [expr {$wall_y0 - round(12 * $dbu)}]]

# sinks by region
set counts {north 0 south 0}
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set region [expr {$y < $wall_y0 ? "south" : "north"}]
  $iterm disconnect
  $iterm connect [$block findNet clock_$region]
  dict incr counts $region
}
[$root findITerm A] connect $port_net
[$north findITerm A] connect [$block findNet clock_root]
[$south findITerm A] connect [$block findNet clock_root]
puts "clk sinks: [dict get $counts north] north of the row, [dict get $counts south] south of it"

# The tree builder gets the regional roots, the other clocks and the clock gates' outputs, so
# that it leaves the trunk unbuffered.
set roots {clock_north clock_south}
foreach clock {hclk tck} {
  lappend roots [[[$block findBTerm $clock] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
append ::env(CTS_ARGS) " -clk_nets {$roots}"
puts "clock roots: $roots"
