set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(STRIPE_HALO_UM) * $dbu)}]
set x_pitch [expr {int(0.48 * $dbu)}]
set y_pitch [expr {int(0.42 * $dbu)}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]]
    if {![llength $found]} {
      utl::error FLW 920 "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc place_row {names layers x y step direction size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size $size -force_to_die_boundary
    if {$direction eq "x"} {
      incr x $step
    } else {
      incr y $step
    }
    incr index
  }
}

# row buffer and band from the placed macros
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_* { set row_buffer [$inst getBBox] }
    RM_IHPSG13_1P_256x48_* { lappend coefficient_boxes [$inst getBBox] }
  }
}
set band_bottom [tcl::mathfunc::min {*}[lmap box $coefficient_boxes { $box yMax }]]
set band_top [tcl::mathfunc::max {*}[lmap box $coefficient_boxes { $box yMin }]]

# north: configuration, BIST, scan, straps, clock, reset and pixels, east of the row buffer
# Vertical pins alternate between Metal2 and Metal4 one track pair apart, so each layer keeps a free track between pins.
set north [ports {cfg_* bist_* scan_* strap_* clk rst_n pix_*}]
set north_step [expr {2 * $x_pitch}]
set north_start [expr {([$row_buffer xMax] + $halo + $x_pitch - 1) / $x_pitch * $x_pitch}]
if {$north_start + [llength $north] * $north_step > [$die xMax] - $halo} {
  utl::error FLW 921 "[llength $north] north pins do not fit east of the row buffer"
}
place_row $north {Metal2 Metal4} $north_start [$die yMax] $north_step x {0.2 1.0}

# south: results at the centre
set south [ports {res_data* res_valid res_hold}]
set south_step [expr {2 * $x_pitch}]
set south_start [expr {(([$die xMin] + [$die xMax] - [llength $south] * $south_step) / 2) / $x_pitch * $x_pitch}]
place_row $south {Metal2 Metal4} $south_start [$die yMin] $south_step x {0.2 1.0}

# west and east: links across the band
# Each output stands at the height of the matching input on the other edge, so that copies
# placed side by side in R0 join by straight wires across the channel.
set link_step [expr {4 * $y_pitch}]
set link_bits [llength [ports {lkw_in_*}]]
set link_start [expr {(($band_bottom + $band_top - 2 * $link_bits * $link_step) / 2) / $y_pitch * $y_pitch}]
set west_in [ports {lkw_in_valid lkw_in_beat lkw_in_data*}]
set west_out [ports {lkw_out_valid lkw_out_beat lkw_out_data*}]
set east_out [ports {lke_out_valid lke_out_beat lke_out_data*}]
set east_in [ports {lke_in_valid lke_in_beat lke_in_data*}]
if {$link_start < $band_bottom || $link_start + 2 * $link_bits * $link_step > $band_top} {
  utl::error FLW 922 "link pins do not fit beside the band"
}
place_row $west_in Metal3 [$die xMin] $link_start [expr {2 * $link_step}] y {1.0 0.2}
place_row $west_out Metal3 [$die xMin] [expr {$link_start + $link_step}] [expr {2 * $link_step}] y {1.0 0.2}
place_row $east_out Metal3 [$die xMax] $link_start [expr {2 * $link_step}] y {1.0 0.2}
place_row $east_in Metal3 [$die xMax] [expr {$link_start + $link_step}] [expr {2 * $link_step}] y {1.0 0.2}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 923 "port [$bterm getName] has no place"
  }
}
