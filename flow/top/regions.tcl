source [file join [file dirname [info script]] geometry.tcl]

# An exclusive region holds the registers whose instance names match pattern, and nothing else.
proc fence {name box pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  # inward to whole sites and rows (the core starts on both), so a legal cell lies wholly inside
  lassign $box x0 y0 x1 y1
  set x0 [floorplan::snap $x0 $floorplan::site]
  set y0 [floorplan::snap $y0 $floorplan::row]
  set x1 [expr {floor($x1 / $floorplan::site + 1e-6) * $floorplan::site}]
  set y1 [expr {floor($y1 / $floorplan::row + 1e-6) * $floorplan::row}]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "fence $name: $members instances"
}

set centre $floorplan::centre

# pass-through: first stage next to fcb_in, second next to fcb_out, a full cycle between them
fence pass_north [list [expr {$centre - 160}] [expr {$floorplan::north_y0 + 2}] [expr {$centre + 160}] $floorplan::core_y1] \
  {u_pass_through_north.*}
fence pass_south [list [expr {$centre - 220}] [expr {$floorplan::sram_top + 2}] [expr {$centre + 220}] \
  [expr {$floorplan::sram_top + 50}]] {u_pass_through_south.*}
