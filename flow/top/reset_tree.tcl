set ::reset_tree_master sg13g2_buf_8
set ::reset_tree_root ""
set ::reset_tree_direct 0
source [file join [file dirname [info script]] .. reset_tree.tcl]

# scan_mode selects every synchronizer's reset source. The flow holds it by case analysis, so
# it gets no port buffer and no repair, and it reached 26 pins across the die unbuffered. It gets
# a port buffer and a tree of its own.
set port [$block findBTerm scan_mode]
set port_net [$port getNet]
set box [$port getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
lassign [new_buffer scan_mode_input sg13g2_buf_4 $x $y] input_buffer net
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $net
}
[$input_buffer findITerm A] connect $port_net
set added [build_tree $net scan_mode_tree]
puts "scan_mode tree: [llength [lindex [leaves $net] 0]] loads, $added buffers"
hold_tree $net
