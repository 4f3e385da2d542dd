# clk at 135 MHz, memory BIST at speed
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# memory BIST runs with scan off, as in functional mode
set_case_analysis 0 [get_ports scan_en]
# memory BIST: the data path takes its reset from the RUN register
set_case_analysis 0 [get_ports scan_mode]
# memory BIST: the controller holds the enable for the whole test
set_case_analysis 1 [get_ports bist_enable]

source constraints/tex_stripe/ports.sdc
