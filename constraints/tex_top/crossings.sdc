# Each crossing ends in a two-flop synchronizer or in a register that a synchronized handshake
# enables. It is bounded to 7 ns, which keeps the settling time short, and has no hold check,
# since its clocks have no fixed phase.

# hclk to clk: request of the bridge's four-phase handshake
set request [get_cells {u_ahb_bridge.request*}]
set request_first [get_cells {u_config_bus.u_request_sync.first*}]
set_max_delay 7.0 -ignore_clock_latency -from $request -to $request_first
set_false_path -hold -from $request -to $request_first ;# asynchronous clocks, no hold relation

# hclk to clk: access held while the request is up, taken after the synchronized request
set access [get_cells {u_ahb_bridge.access_write* u_ahb_bridge.access_address* u_ahb_bridge.access_wdata*}]
set access_capture [get_cells {u_config_bus.write* u_config_bus.address* u_config_bus.wdata*}]
set_max_delay 7.0 -ignore_clock_latency -from $access -to $access_capture
set_false_path -hold -from $access -to $access_capture ;# asynchronous clocks, no hold relation

# clk to hclk: acknowledge and link state into their synchronizers
set handshake [get_cells {u_config_bus.acknowledge* u_config_bus.link_up*}]
set handshake_first [get_cells {u_ahb_bridge.u_acknowledge_sync.first* u_ahb_bridge.u_link_sync.first*}]
set_max_delay 7.0 -ignore_clock_latency -from $handshake -to $handshake_first
set_false_path -hold -from $handshake -to $handshake_first ;# asynchronous clocks, no hold relation

# clk to hclk: response held while the acknowledge is up, taken after the synchronized acknowledge
set response [get_cells {u_config_bus.response_data* u_config_bus.response_error*}]
set response_capture [get_cells {u_ahb_bridge.hrdata* u_ahb_bridge.error_seen*}]
set_max_delay 7.0 -ignore_clock_latency -from $response -to $response_capture
set_false_path -hold -from $response -to $response_capture ;# asynchronous clocks, no hold relation

# tck to clk: BIST start request into its synchronizer
set bist_request [get_cells {u_jtag_tap.bist_request*}]
set bist_request_first [get_cells {u_mbist.u_request_sync.first*}]
set_max_delay 7.0 -ignore_clock_latency -from $bist_request -to $bist_request_first
set_false_path -hold -from $bist_request -to $bist_request_first ;# asynchronous clocks, no hold relation

# clk to tck: BIST busy and done into their synchronizers
set bist_status [get_cells {u_mbist.busy* u_mbist.done*}]
set bist_status_first [get_cells {u_jtag_tap.u_status_sync.first*}]
set_max_delay 7.0 -ignore_clock_latency -from $bist_status -to $bist_status_first
set_false_path -hold -from $bist_status -to $bist_status_first ;# asynchronous clocks, no hold relation

# clk to tck: BIST report, held from the rise of done until the next run finishes and captured
# into MBIST_STATUS only while the accepted done is high
set bist_report [get_cells {u_mbist.report*}]
set bist_report_capture [get_cells {u_jtag_tap.dr_shift*}]
set_max_delay 7.0 -ignore_clock_latency -from $bist_report -to $bist_report_capture
set_false_path -hold -from $bist_report -to $bist_report_capture ;# asynchronous clocks, no hold relation
