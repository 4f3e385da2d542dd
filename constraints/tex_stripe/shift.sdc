# clk at 25 MHz for scan shift
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shift: every scan flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan shift: the data path takes its reset straight from rst_n, under the tester's control
set_case_analysis 1 [get_ports scan_mode]

source constraints/tex_stripe/ports.sdc
