source constraints/tex_top/clocks.sdc

# scan enable held off in operation
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

# memory BIST running: its enable register holds every SRAM's BIST_EN high
set_case_analysis 1 [get_pins {u_mbist.bist_enable*/Q}]

source constraints/tex_top/budgets.sdc
source constraints/tex_top/interfaces.sdc
source constraints/tex_top/crossings.sdc
