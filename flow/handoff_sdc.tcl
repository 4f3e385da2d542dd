# Writes one self-contained SDC for the hand-off, for the mode in TEX_MODE, from the routed block
# with its tree built, so that the port budgets carry their reference pins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
reset_timing_derate
foreach clock [all_clocks] {
  delete_clock $clock
}
source $::env(TEX_ROOT)/constraints/tex_top/$::env(TEX_MODE).sdc
write_sdc -no_timestamp $::env(TEX_HANDOFF)/tex_top_$::env(TEX_MODE).sdc
