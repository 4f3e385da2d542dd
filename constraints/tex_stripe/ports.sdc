# Port budgets of the partition. Every port is registered next to its pin, so the inside needs
# little: each port leaves 60% of the period to the top and keeps 40% for itself.
set outside_share 0.6

# drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max [expr {$outside_share * [get_property [get_clocks clk] period]}]

# reset, north
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# pixel intake, north
set_input_delay {*}$outside -max $outside_max [get_ports {pix_data[*] pix_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {pix_data[*] pix_valid}]
set_output_delay {*}$outside -max $outside_max [get_ports pix_credit]
set_output_delay {*}$outside -min 0.0 [get_ports pix_credit]

# result output, south
set_input_delay {*}$outside -max $outside_max [get_ports res_hold]
set_input_delay {*}$outside -min 0.0 [get_ports res_hold]
set_output_delay {*}$outside -max $outside_max [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data[*] res_valid}]

# west link
set_input_delay {*}$outside -max $outside_max [get_ports {lkw_in_valid lkw_in_beat lkw_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {lkw_in_valid lkw_in_beat lkw_in_data[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {lkw_out_valid lkw_out_beat lkw_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {lkw_out_valid lkw_out_beat lkw_out_data[*]}]

# east link
set_input_delay {*}$outside -max $outside_max [get_ports {lke_in_valid lke_in_beat lke_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {lke_in_valid lke_in_beat lke_in_data[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {lke_out_valid lke_out_beat lke_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {lke_out_valid lke_out_beat lke_out_data[*]}]

# configuration target, north
set configuration_inputs [get_ports {cfg_valid cfg_select cfg_write cfg_memory[*] cfg_addr[*] cfg_wdata[*] cfg_run cfg_frame_rows[*] cfg_shift[*]}]
set_input_delay {*}$outside -max $outside_max $configuration_inputs
set_input_delay {*}$outside -min 0.0 $configuration_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_done cfg_rdata[*]}]

# memory BIST, north
set bist_inputs [get_ports {bist_enable bist_write bist_read bist_addr[*] bist_data bist_compare bist_clear}]
set_input_delay {*}$outside -max $outside_max $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# scan, north
set_input_delay {*}$outside -max $outside_max [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# edge straps, north
set_input_delay {*}$outside -max $outside_max [get_ports {strap_west_edge strap_east_edge}]
set_input_delay {*}$outside -min 0.0 [get_ports {strap_west_edge strap_east_edge}]
