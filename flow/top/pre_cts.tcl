source $::env(TEX_ROOT)/flow/sram_clock_detach.tcl
source [file join [file dirname [info script]] clock_regions.tcl]
