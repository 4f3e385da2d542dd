# clk at 135 MHz
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode: scan flops load their functional inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: the data path takes its reset from the RUN register
set_case_analysis 0 [get_ports scan_mode]

source constraints/tex_stripe/ports.sdc
