# Wide TopMetal1 straps in the channels and the east margin, drawn after pdngen.
#
# Over the partitions only the TopMetal2 straps run, across the row, and the row's vertical feed
# from the ring was the 2.5 um core straps that happen to fall in a channel: the top's worst drop
# sat at the inner partitions (runs/012). Each channel therefore gets one VDD and one VSS strap as
# wide as it allows, from ring to ring, joined to every TopMetal2 strap and ring side of its net,
# and the east margin widens the inner (VSS) ring side. pdngen cannot place straps in given
# x ranges only, so the shapes are drawn here, and the core straps that fell in a channel go.
# The channels have no rows, so the straps join TopMetal2 only.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set clearance [expr {round(2.2 * $dbu)}]
set spacing [expr {round(1.64 * $dbu)}]

# a net's special wires on one layer, vias left out
proc layer_shapes {net layer} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend shapes $box }
    }
  }
  return $shapes
}

# the gaps between partitions, west to east, and the margin east of the last one
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_stripe"} {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set gaps {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend gaps [list [lindex $west 1] [lindex $east 0]]
}
set core [$block getCoreArea]
set east_margin [list [lindex $partitions end 1] [$core xMax]]

# ring sides on TopMetal1 (east) and TopMetal2 (south and north), by net
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach net [list $vdd $vss] {
  set name [$net getName]
  set ring_y($name) {}
  foreach box [layer_shapes $net $tm2] {
    if {[$box yMax] < [$core yMin] || [$box yMin] > [$core yMax]} {
      lappend ring_y($name) [$box yMin] [$box yMax]
    }
  }
  set ring_y($name) [lsort -integer $ring_y($name)]
}

# Core straps that fell in a channel go, with their via stacks and the stacks' Metal5 patches.
# The rails under them are joined again from the new straps below.
set metal1 [$tech findLayer Metal1]
set removed 0
foreach net [list $vdd $vss] {
  foreach wire [$net getSWires] {
    set straps {}
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
      foreach gap $gaps {
        if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    # pdngen also made each of these straps a pin shape, out to the die's edge
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] ne $tm1} continue
          foreach gap $gaps {
            if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
              odb::dbBox_destroy $box
            }
          }
        }
      }
    }
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] in [list $metal1 $tm2]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# one TopVia2 array for each crossing width, after a core strap's crossing of a TopMetal2 strap
set prototype [$block findVia via6_7_2500_16000_8_1_1960_1960]
if {$prototype eq "NULL"} {
  error "channel straps: pdngen made no TopVia2 array to copy"
}
proc channel_via {block prototype width height} {
  set name "channel_topvia2_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set params [$prototype getViaParams]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set columns [expr {($width - 2 * [$params getXBottomEnclosure] + [$params getXCutSpacing]) / $pitch}]
  set rows [expr {($height - 2 * [$params getYTopEnclosure] + [$params getYCutSpacing]) / $pitch}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$prototype getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# a strap from its net's south ring side to its north one, with a via on every TopMetal2
# shape of its net that it crosses
proc draw_strap {block prototype net x0 x1 y0 y1} {
  set tech [$block getTech]
  set crossings {}
  foreach box [layer_shapes $net [$tech findLayer TopMetal2]] {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend crossings [list [$box yMin] [$box yMax]]
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$tech findLayer TopMetal1] $x0 $y0 $x1 $y1 STRIPE
  set x [expr {($x0 + $x1) / 2}]
  foreach crossing $crossings {
    lassign $crossing bottom top
    set via [channel_via $block $prototype [expr {$x1 - $x0}] [expr {$top - $bottom}]]
    odb::dbSBox_create $wire $via $x [expr {($bottom + $top) / 2}] STRIPE
  }
  # the core straps' stack, with its Metal5 patch, on each rail of the net under the strap
  set metal5 [$tech findLayer Metal5]
  set rails {}
  foreach box [layer_shapes $net [$tech findLayer Metal1]] {
    if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] > $y0 && [$box yMax] < $y1} {
      lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach y $rails {
    foreach name $::channel_stack {
      odb::dbSBox_create $wire [$block findVia $name] $x $y STRIPE
    }
    odb::dbSBox_create $wire $metal5 [expr {$x - 1170}] [expr {$y - 310}] [expr {$x + 1170}] [expr {$y + 310}] DRCFILL
  }
  return [llength $crossings]
}

set ::channel_stack {via1_2_2500_440_1_6_410_410 via2_3_2500_440_1_6_410_410 via3_4_2500_440_1_6_410_410
  via4_5_2500_440_1_6_410_410 via5_6_2500_440_1_2_840_840}
foreach name $::channel_stack {
  if {[$block findVia $name] eq "NULL"} {
    error "channel straps: pdngen made no via $name to copy"
  }
}

# VDD on the west half of each channel, VSS on the east half
set drawn {}
foreach gap $gaps {
  lassign $gap west east
  set width [expr {(($east - $west - 2 * $clearance - $spacing) / 2 / 10) * 10}]
  set vdd_x0 [expr {$west + $clearance}]
  set vss_x1 [expr {$east - $clearance}]
  lappend drawn [list $vdd $vdd_x0 [expr {$vdd_x0 + $width}]]
  lappend drawn [list $vss [expr {$vss_x1 - $width}] $vss_x1]
}
# The east margin strap stops a spacing short of the inner ring side, which is VSS, and joins it
# through the TopMetal2 straps that cross both: overlapping the side, its via arrays came within
# 1.06 um of the ring's own and broke TV2.b 296 times (run 52).
lassign $east_margin west east
set ring_side_x0 [expr {$east + round(3.0 * $dbu)}]
lappend drawn [list $vss [expr {$west + $clearance}] [expr {$ring_side_x0 - $spacing}]]

set vias 0
foreach strap $drawn {
  lassign $strap net x0 x1
  set name [$net getName]
  incr vias [draw_strap $block $prototype $net $x0 $x1 [lindex $ring_y($name) 0] [lindex $ring_y($name) end]]
}

# no strap may come within the spacing of a TopMetal1 shape of the other net
foreach strap $drawn {
  lassign $strap net x0 x1
  set other [expr {$net eq $vdd ? $vss : $vdd}]
  foreach box [layer_shapes $other $tm1] {
    if {[$box xMax] + $spacing > $x0 && [$box xMin] - $spacing < $x1} {
      error "channel straps: [$net getName] strap at [expr {$x0 / double($dbu)}] um is too close to [$other getName] at [expr {[$box xMin] / double($dbu)}] um"
    }
  }
}
puts "channel straps: [llength $drawn] drawn with $vias TopVia2 arrays, $removed core strap pieces removed"
