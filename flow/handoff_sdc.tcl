# Writes one self-contained SDC for the hand-off, for the mode in TEX_MODE, from the routed block
# with its tree built, so that the port budgets carry their reference pins. The database is read
# without the flow's SDC, whose free scan enable and flow-only exceptions must not reach it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(TEX_ROOT)/constraints/tex_top/$::env(TEX_MODE).sdc
write_sdc -no_timestamp $::env(TEX_HANDOFF)/tex_top_$::env(TEX_MODE).sdc
