# One tree over the north strip, the west column and the partitions spread the top's registers
# over 0.915 ns (runs/010), and a tree over the whole core crossed the row 68 times (runs/008).
# The clk sinks are therefore split into regions, each with a root on a buffered trunk from the
# port and a tree of its own; clock_balance.tcl matches the regions' arrivals.
source [file join [file dirname [info script]] geometry.tcl]

set ::block [ord::get_db_block]
set block $::block
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set ::wall_y0 [expr {round($floorplan::stripe_y * $dbu)}]
set ::wall_y1 [expr {round($floorplan::north_y0 * $dbu)}]
set ::row_x0 [expr {round([lindex $floorplan::stripe_x 0] * $dbu)}]
set ::centre_x [expr {round($floorplan::centre * $dbu)}]
set ::south_centre [expr {round(($floorplan::core_x1 - [lindex $floorplan::stripe_x 0]) / 6 * $dbu)}]

# The buffer is named after its net with a suffix, since a Verilog netlist cannot give an
# instance and a net one name.
proc clock_buffer {name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Repeaters at most 800 um apart on a path first along x, then along y; the returned net reaches
# the far end.
proc trunk {from name x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / (800.0 * $::dbu))))}]
  set net $from
  for {set step 1} {$step < $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set repeater [clock_buffer ${name}_$step [expr {round($x)}] [expr {round($y)}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  return $net
}

# The south strip's middle third of the row holds the trace FIFO memories, whose clock pins join
# an early branch of the tree nearest to them (sram_clock_attach.tcl), so it gets a root of its
# own beside them.
proc clock_region {x y} {
  if {$x < $::row_x0} {
    return column
  }
  if {$y < $::wall_y0} {
    if {abs($x - $::centre_x) <= $::south_centre} {
      return south_centre
    }
    return [expr {$x < $::centre_x ? "south_west" : "south_east"}]
  }
  return [expr {$x < $::centre_x ? "north_west" : "north_east"}]
}

# sinks by region
set port [$block findBTerm clk]
set port_net [$port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "tex_stripe"} {
    dict lappend sinks [$inst getName] $iterm
  } else {
    lassign [$inst getLocation] x y
    dict lappend sinks [clock_region $x $y] $iterm
  }
}

# The trace FIFO memories' clock pins, held off the tree, get a root of their own beside them,
# which the balance sets before the registers (clock_balance.tcl).
foreach {iterm net_name} $::sram_clock_pins {
  dict lappend sinks south_memories $iterm
}
set ::sram_clock_pins {}

# root beside the port
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - round(12 * $dbu)}]
set root [clock_buffer clock_root $port_x $root_y]
[$root findITerm A] connect $port_net
set root_net [$block findNet clock_root]

# south of the row, one buffer at the channel's south end feeds both roots
set mouth [trunk $root_net clock_south_trunk $port_x $root_y $::centre_x [expr {$::wall_y1 + round(8 * $dbu)}]]
set south [clock_buffer clock_south $::centre_x [expr {$::wall_y0 - round(12 * $dbu)}]]
[$south findITerm A] connect $mouth

# a root at each region's centre of sinks, and one above each partition's clock pin
set roots {}
dict for {region terms} $sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $terms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[string match south_* $region]} {
    set from [$block findNet clock_south]
    lassign [[$block findInst clock_south_buffer] getLocation] from_x from_y
  } else {
    set from $root_net
    set from_x $port_x
    set from_y $root_y
  }
  if {[string match u_stripe_* $region]} {
    set box [[lindex $terms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$::wall_y1 + round(8 * $dbu)}]
  } else {
    set x [expr {$sum_x / [llength $terms]}]
    set y [expr {$sum_y / [llength $terms]}]
  }
  set feed [trunk $from clock_${region}_trunk $from_x $from_y $x $y]
  set region_root [clock_buffer clock_$region $x $y]
  [$region_root findITerm A] connect $feed
  foreach iterm $terms {
    $iterm disconnect
    $iterm connect [$block findNet clock_$region]
  }
  dict set roots $region $region_root
  # later stages find the roots by this property
  odb::dbStringProperty_create $region_root clock_region $region
  puts "clk region $region: [llength $terms] sinks, root at [expr {$x / $dbu}] [expr {$y / $dbu}]"
}
set ::clock_roots $roots

# The tree builder gets the strip and column roots, the other clocks and the clock gates'
# outputs, so that it leaves the trunk unbuffered; each partition's root drives its pin alone.
set tree_roots [lmap region [dict keys $roots] {
  expr {[string match u_stripe_* $region] ? [continue] : "clock_$region"}
}]
foreach clock {hclk tck} {
  lappend tree_roots [[[$block findBTerm $clock] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
append ::env(CTS_ARGS) " -clk_nets {$tree_roots}"
puts "clock roots: $tree_roots"
