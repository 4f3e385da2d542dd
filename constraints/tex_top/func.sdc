source constraints/tex_top/clocks.sdc

# scan enable held off in operation
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

source constraints/tex_top/budgets.sdc
source constraints/tex_top/interfaces.sdc
source constraints/tex_top/crossings.sdc
