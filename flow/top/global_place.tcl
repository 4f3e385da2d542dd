source $::env(TEX_ROOT)/flow/scan_stitch.tcl
