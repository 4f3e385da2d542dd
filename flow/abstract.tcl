source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] corner_rc.tcl]
erase_non_stage_variables generate_abstract
set stem $::env(ABSTRACT_SOURCE)
load_design $stem.odb [file tail [lindex [find_sdc_file $stem.odb] 1]]
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef [corner_spef $::env(RESULTS_DIR)/$stem.spef $::env(CORNERS)]
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# A clock port's driving cell would count into every arc of the view and make the outputs
# look later at the next level than they are, so the clock ports are driven ideally here.
set_drive 0 [get_ports -quiet {clk hclk tck}]
set_clock_latency -source 0 [all_clocks]

# one corner a session: with several loaded, the fast view takes the slow clock to output
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
