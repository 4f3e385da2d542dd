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
