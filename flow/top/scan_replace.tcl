# Every register but the TAP's becomes a mux-D scan flip-flop of the same drive. Until the
# chains are stitched, each one's scan input takes its own output and its enable is scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# the TAP is not scanned
set unscanned {}
foreach cell [all_registers -cells -clock tck] {
  dict set unscanned [sta::sta_to_db_inst $cell] 1
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_\d$} $master] || [dict exists $unscanned $inst]} {
    continue
  }
  set scan_master [$db findMaster [string map {sg13g2_dfr sg13g2_sdfr} $master]]

  # replace the instance under its own name, keeping every connection
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setLocation {*}$location
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan flip-flops: $swapped, TAP registers left: [dict size $unscanned]"

# exceptions on the rebuilt registers
source $::env(TEX_ROOT)/constraints/tex_top/crossings.sdc
