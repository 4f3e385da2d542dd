# Setup repair before the tree, so that long nets between the strips get their drivers sized
# and buffered now; hold waits for the clock tree.
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] fence_inputs.tcl]
fence_inputs
detailed_placement
estimate_parasitics -placement
