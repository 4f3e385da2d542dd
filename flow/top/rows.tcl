# rows stop 2 um short of every macro, which leaves the SRAM pins and partition edges reachable
cut_rows -halo_width_x 2 -halo_width_y 2
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wall_y0 [expr {round($floorplan::stripe_y * $dbu)}]
set wall_y1 [expr {round($floorplan::north_y0 * $dbu)}]
set row_x0 [expr {round([lindex $floorplan::stripe_x 0] * $dbu)}]
set centre_x0 [expr {round($floorplan::centre_x0 * $dbu)}]
set centre_x1 [expr {round($floorplan::centre_x1 * $dbu)}]

# The outer channels carry only the links and a strap. They get no rows, so that no cell, rail
# or rail via takes their tracks. The centre channel keeps its rows for the clock tree's branch
# to the south strip and the pass-through's repeaters. A soft blockage there would keep other
# logic out, but the global placer then counts its area into both fences and diverges (GPL-0305).
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $wall_y0 && [$box yMax] <= $wall_y1 && [$box xMin] > $row_x0
      && ([$box xMax] <= $centre_x0 || [$box xMin] >= $centre_x1)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed from the outer channels: $removed"
