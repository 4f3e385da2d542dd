# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: pixel bus, north
set outside [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_data[*] pix_valid}]
set_input_delay {*}$outside -max $budget(pixel_in) $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max $budget(pixel_out) [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# clk: trace bus, south
set_input_delay {*}$outside -max $budget(trace_in) [get_ports trc_ready]
set_input_delay {*}$outside -min 0.0 [get_ports trc_ready]
set trace_outputs [get_ports {trc_data[*] trc_valid}]
set_output_delay {*}$outside -max $budget(trace_out) $trace_outputs
set_output_delay {*}$outside -min 0.0 $trace_outputs

# clk: frame-capture pass-through
set_input_delay {*}$outside -max $budget(fcb_in) [get_ports {fcb_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {fcb_in[*]}]
set_output_delay {*}$outside -max $budget(fcb_out) [get_ports {fcb_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {fcb_out[*]}]

# clk: scan chains 0 to 6
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $budget(scan_clk) $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max $budget(scan_clk) $clk_scan_outputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs

# hclk: AHB-Lite, west
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max $budget(ahb) $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max $budget(ahb) $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# hclk: AHB reset. AHB-Lite asserts hresetn asynchronously and releases it in step with hclk, so
# in operation its release is timed at the bridge's registers. Scan mode gives it no budget, and
# there the tester drives it like the other resets.
if {[info exists budget(ahb_reset)]} {
  set_input_delay {*}$outside -max $budget(ahb_reset) [get_ports hresetn]
  set_input_delay {*}$outside -min 0.0 [get_ports hresetn]
}

# hclk: scan chain 7, and the scan controls, which also reach hclk registers
set_input_delay {*}$outside -max $budget(scan_hclk) [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -max $budget(scan_hclk) -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$outside -max $budget(scan_hclk) [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# tck: JTAG, west; tdo leaves on the falling edge and is taken on the next rising one
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max $budget(jtag) [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max $budget(jtag) [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0.0 [get_ports {tdo tdo_en}]

# resets: asynchronous assertion, release through a two-flop synchronizer in each domain
set reset_inputs [get_ports {rst_n trst_n}]
if {![info exists budget(ahb_reset)]} {
  set reset_inputs [get_ports {rst_n hresetn trst_n}]
}
# bounded like a crossing, since no clock launches them (in scan mode they reach every register)
set_max_delay 7.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs ;# asynchronous inputs, no hold relation

# hclk to clk: hresetn into the clk side's reset synchronizer, the only clk register that it
# reaches outside scan mode; the bound includes its input delay
if {[info exists budget(ahb_reset)]} {
  set_max_delay 7.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
  set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk] ;# asynchronous clocks, no hold relation
}
