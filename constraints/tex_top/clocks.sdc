# clk: stripes, pixel, trace, pass-through, configuration bus and memory BIST
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# hclk: AHB-Lite side of the bridge
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# tck: JTAG TAP
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
