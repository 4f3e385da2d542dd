# clk at 135 MHz
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_mode is static in every mode and only selects the data path's reset source, so the flow
# holds its functional value and times the reset tree from the RUN register, not a mode change.
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free, so that the tools time and repair the functional and the shift
# paths of the scan flops together; each sign-off mode holds it by case analysis.
source constraints/tex_stripe/ports.sdc

# scan_en changes only between scan shift and capture, when clk runs at 40 ns, and is held by
# case analysis in the functional and BIST modes. The flow therefore gives its paths five clk
# periods (37 ns); the sign-off shift mode times them at the full 40 ns.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
