# scan shift at 25 MHz on every scanned clock; the TAP keeps tck
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# every scan flip-flop shifting
set_case_analysis 1 [get_ports scan_en]
# asynchronous resets under tester control, synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]

# the tester holds the functional ports, a quarter of the 40 ns period each way
set budget(pixel_in) 10.0
set budget(pixel_out) 10.0
set budget(trace_in) 10.0
set budget(trace_out) 10.0
set budget(fcb_in) 10.0
set budget(fcb_out) 10.0
set budget(ahb) 10.0
set budget(jtag) 20.0
set budget(scan_clk) 10.0
set budget(scan_hclk) 10.0

source constraints/tex_top/interfaces.sdc
source constraints/tex_top/crossings.sdc
