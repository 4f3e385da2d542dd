source $::env(TEX_ROOT)/flow/scan_stitch.tcl
source $::env(TEX_ROOT)/flow/sram_capture.tcl
