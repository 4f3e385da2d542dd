set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set halo [expr {int($::env(STRIPE_HALO_UM) * $dbu)}]

# macro placement
# The macros must lie inside the core, on the manufacturing grid, in the orientation that
# faces their pins to the logic, and at least a halo apart.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 930 "macro $name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 931 "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 932 "macro $name is off the manufacturing grid"
  }
  set expected [dict get {RM_IHPSG13_2P_256x32 {R0} RM_IHPSG13_1P_256x48 {R0 MX} RM_IHPSG13_1P_256x16 {MX}} \
    [string range [[$inst getMaster] getName] 0 19]]
  if {[$inst getOrient] ni $expected} {
    utl::error FLW 933 "macro $name is [$inst getOrient], expected one of $expected"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      utl::error FLW 934 "macros $name and [$other getName] are closer than the halo"
    }
  }
}
set orientations [lsort [lmap inst $macros { expr {[string match *256x48* [[$inst getMaster] getName]] ? [$inst getOrient] : [continue]} }]]
if {$orientations ne {MX R0}} {
  utl::error FLW 935 "coefficient memories are $orientations; one must be mirrored to face the other"
}

# keep-outs around the macros
cut_rows -halo_width_x $::env(STRIPE_HALO_UM) -halo_width_y $::env(STRIPE_HALO_UM)
