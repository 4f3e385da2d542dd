source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) "0 0 $floorplan::die_width $floorplan::die_height"
set ::env(CORE_AREA) "$floorplan::core_x0 $floorplan::core_y0 $floorplan::core_x1 $floorplan::core_y1"
