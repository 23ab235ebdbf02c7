# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {client_in_ready[*] client_out_valid client_out_chan[*] client_out_data[*]}]
set_load $line_load [get_ports {line_tx_data[*] line_tx_oh[*]}]
set_load 0.050 [get_ports {pass_out[*]}]
set_load 0.020 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# resets
# rst_n is asynchronous: bound its path to the synchronizer clears by one core period, and leave removal to the synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous: bound its path to the synchronizer clears by one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous, so it has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# ring to core crossing
# request, acknowledge and reset flags pass two-flop synchronizers, and the request bundle and read data are held while they are sampled
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the same handshake seen from the core side: acknowledge, read data and the core reset flag into the ring clock
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so the handshake has no hold relation in either direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# same as above, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
