source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's Metal5 capacitance, 0.086 fF/um, is a third of what the kit's extraction gives
# on the routed top, where long Metal5 wires run over the strips: 0.195 fF/um fitted over
# 13,026 nets at the typical corner (runs/010). The lower layers fit within 11% of the platform's
# values and stay as they are.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.95E-04

# slow and fast corners' wire capacitance
source [file join [file dirname [info script]] .. corner_rc.tcl]
scale_corner_rc {Metal1 Metal2 Metal3 Metal4 Metal5}
