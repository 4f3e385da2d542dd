# The flow leaves scan_en free, so that repair sees the shift paths as well; the sign-off modes
# hold it by case analysis. The crossings name registers that scan
# replacement rebuilds, so the flow reads them after that step.
source constraints/tex_top/clocks.sdc
source constraints/tex_top/budgets.sdc
source constraints/tex_top/interfaces.sdc

# Long nets reached 1.5 ns of slew within the library's 2.5 ns limit, and their extracted delay
# then ran up to 0.6 ns over the flow's estimate (run 48), so repair holds every net to 1.0 ns.
set_max_transition 1.0 [current_design]

# scan_mode is static in every mode and only selects the reset sources, so the flow holds its
# functional value and times the reset trees from their synchronizers, not a mode change.
set_case_analysis 0 [get_ports scan_mode]

# Left free, scan_en carries a delay against clk and against hclk into registers of both
# clocks and of tck. Only the pairing of a register with its own clock is a real path.
set scan_enable [get_ports scan_en]
set_false_path -from [get_clocks hclk] -through $scan_enable -to [get_clocks {clk tck}]
set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks {hclk tck}]

# scan_en changes only between scan shift and capture, when every scan clock runs at 40 ns, and
# is held by case analysis in the functional and BIST modes. The flow therefore gives its paths
# five clk periods (37 ns); the sign-off shift mode times them at the full 40 ns.
set_multicycle_path -setup 5 -from $scan_enable
set_multicycle_path -hold 4 -from $scan_enable
