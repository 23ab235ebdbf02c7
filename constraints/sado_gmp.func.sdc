set clk_period 7.272
set ring_period 40.0
set line_load 0.010

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan idle
# functional mode: chains do not shift and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]

source constraints/sado_gmp.common.sdc

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# client bus
set client_inputs [get_ports {client_in_valid client_in_chan[*] client_in_data[*] client_out_ready}]
set client_outputs [get_ports {client_in_ready[*] client_out_valid client_out_chan[*] client_out_data[*]}]
set_input_delay {*}$clk_edge -max 2.9 $client_inputs
set_input_delay {*}$clk_edge -min 0.0 $client_inputs
set_output_delay {*}$clk_edge -max 2.9 $client_outputs
set_output_delay {*}$clk_edge -min 0.0 $client_outputs

# line stream
set line_inputs [get_ports {line_tx_valid line_tx_frame line_tx_mframe line_rx_*}]
set line_outputs [get_ports {line_tx_data[*] line_tx_oh[*]}]
set_input_delay {*}$clk_edge -max 2.6 $line_inputs
set_input_delay {*}$clk_edge -min 0.0 $line_inputs
set_output_delay {*}$clk_edge -max 2.6 $line_outputs
set_output_delay {*}$clk_edge -min 0.0 $line_outputs

# pass-through
set_input_delay {*}$clk_edge -max 3.6 [get_ports {pass_in[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {pass_in[*]}]
set_output_delay {*}$clk_edge -max 3.6 [get_ports {pass_out[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {pass_out[*]}]

# ring
set_input_delay {*}$ring_edge -max 18.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, chains 0 to 6 on clk and chain 7 on ring_clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 18.0 $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_output_delay {*}$clk_edge -max 18.0 $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_input_delay {*}$ring_edge -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]
# the tester drives the clk chains only at the 40 ns shift clock, so their scan inputs are held to that period and not to clk
set_max_delay 40.0 -from $clk_scan_in
# the tester samples the clk chain ends only at the 40 ns shift clock, so they are held to that period and not to clk
set_max_delay 40.0 -to $clk_scan_out
