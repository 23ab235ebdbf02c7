set clk_period 40.0
set ring_period 40.0
set line_load 0.020

# clocks, both driven by the tester
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# test control
# the resets come straight from the pins while the chains shift
set_case_analysis 1 [get_ports test_mode]

source constraints/sado_gmp.common.sdc

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ports on clk
set clk_inputs [get_ports {client_in_valid client_in_chan[*] client_in_data[*] client_out_ready line_tx_valid line_tx_frame line_tx_mframe line_rx_* pass_in[*]}]
set clk_outputs [get_ports {client_in_ready[*] client_out_valid client_out_chan[*] client_out_data[*] line_tx_data[*] line_tx_oh[*] pass_out[*]}]
set_input_delay {*}$clk_edge -max 18.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 18.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# ports on ring_clk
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

# scan enable, timed on both clocks because it reaches every chain
set_input_delay {*}$clk_edge -max 18.0 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max 18.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0.0 -add_delay [get_ports scan_en]
