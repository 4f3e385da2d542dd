source [file join [file dirname [info script]] geometry.tcl]

# partitions in instance-name order, west to east, all R0 so that link pins face across channels
set stripes {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    tex_stripe { lappend stripes [$inst getName] }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend srams [$inst getName] }
  }
}
foreach name [lsort -dictionary $stripes] x $floorplan::stripe_x {
  place_macro -macro_name $name -location [list $x $floorplan::stripe_y] -orientation R0 -exact
}

# trace FIFO SRAMs west and east of the centre channel, mirrored so that their pins face north
# onto the band that holds their logic
foreach name [lsort -dictionary $srams] x $floorplan::sram_x {
  place_macro -macro_name $name -location [list $x $floorplan::sram_y] -orientation MX -exact
}
