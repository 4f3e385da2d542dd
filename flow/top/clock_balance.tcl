# The two regional trees are built apart, and their registers' mean arrivals differ. Buffers go
# before the earlier region's root until the two means meet at the slow corner; buffers rather
# than delay cells keep the regions in step at the fast corner too.
source [file join [file dirname [info script]] geometry.tcl]
source /opt/signoff/sdc.tcl
set ::block [ord::get_db_block]
set ::wall_y0 [expr {round($floorplan::stripe_y * [$::block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]

proc region_means {corner} {
  set sums {north 0.0 south 0.0}
  set counts {north 0 south 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set region [expr {$y < $::wall_y0 ? "south" : "north"}]
    dict set sums $region [expr {[dict get $sums $region] + [dict get $corners $corner]}]
    dict incr counts $region
  }
  return [list [expr {1e9 * [dict get $sums north] / [dict get $counts north]}] \
    [expr {1e9 * [dict get $sums south] / [dict get $counts south]}]]
}

proc delay_before {inst master index} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clock_balance_${index}_buffer]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $::block clock_balance_$index]
  $output setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $input connect $output
  return $cell
}

# One buffer first, to learn its delay, then the count that closes the gap, then single steps,
# always before the root of the earlier region.
estimate_parasitics -placement
lassign [region_means slow] north south
set early [expr {$north < $south ? "clock_north" : "clock_south"}]
set target [$::block findInst ${early}_buffer]
set index 0
set step 0.0
while {abs($north - $south) > 0.05 && $index < 80} {
  set gap [expr {abs($north - $south)}]
  set count 1
  if {$step > 0.0} {
    set count [expr {max(1, int($gap / $step))}]
  }
  for {set cell 0} {$cell < $count} {incr cell} {
    set target [delay_before $target sg13g2_buf_4 $index]
    incr index
  }
  estimate_parasitics -placement
  lassign [region_means slow] north south
  set step [expr {($gap - abs($north - $south)) / $count}]
  if {$step <= 0.0 || ($early eq "clock_north") != ($north < $south)} {
    break
  }
}
lassign [region_means fast] fast_north fast_south
puts [format "clk mean arrival, slow: north %.3f south %.3f ns; fast: north %.3f south %.3f ns; %d buffers before %s" \
  $north $south $fast_north $fast_south $index $early]
