# port budgets in ns, functional clocks
set budget(pixel_in) 3.3
set budget(pixel_out) 3.3
set budget(trace_in) 3.0
set budget(trace_out) 3.0
set budget(fcb_in) 3.7
set budget(fcb_out) 4.1
set budget(ahb) 10.0
# release of hresetn after a rising hclk edge, from the AHB system's reset register
set budget(ahb_reset) 3.0
set budget(jtag) 20.0
set budget(scan_clk) [expr {0.25 * 7.407}]
set budget(scan_hclk) [expr {0.25 * 20.0}]
