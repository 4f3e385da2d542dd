# Liberty's fanout limit of 8 binds clock nets too, and the tree builder leaves compact gated
# trees with up to 16 loads on their root. Each such net gets buffers of its driver's kind,
# one for each group of up to eight loads, in order of position.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }]
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name "clkfanout_${split}_[$inst getName]"
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    $buffer_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $buffer_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $buffer_net
      }
    }
    incr split
  }
}
global_connect
puts "clock buffers added for fanout: $split"
