source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.1429 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# functional mode
# scan_en is low in functional operation, which selects every flop's data input and leaves
# the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# neighbour tree lead
# The beamformer and scan converter trees are built to 3.0 ns, and this block's registers sit
# near 2.3 ns. Ports are timed against the block's own mean arrival, so the 0.7 ns difference
# is added to the inputs' setup budget and taken as hold on the outputs, at both corners.
set neighbour_lead 0.7

# iq stream, west
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {iq_valid iq_data[*] iq_firing[*] iq_segment_start pwr_ready}]
set stream_outputs [get_ports {iq_ready pwr_valid pwr_data[*]}]
set_input_delay {*}$outside -max [expr {3.9 + $neighbour_lead}] $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.1 $stream_outputs
set_output_delay {*}$outside -min [expr {-$neighbour_lead}] $stream_outputs

# apb, north
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 10.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 10.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# scan, south
# The chains carry no data in functional mode. Their ports keep the budgets that the flow
# gives them, so that every port is timed in both modes.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 2.0 $core_chain_in
set_input_delay {*}$outside -min 0.0 $core_chain_in
set_output_delay {*}$outside -max 2.0 $core_chain_out
set_output_delay {*}$outside -min 0.0 $core_chain_out
set_input_delay {*}$apb_side -max 2.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_side -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[15]}]

# resets
# rst_n and presetn are asynchronous to both clocks and enter two-stage synchronizers, so
# they are bounded like a crossing and have no hold check.
set_max_delay 7.1 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# clk and pclk are asynchronous. Every path between them goes through the request and
# acknowledge handshake or a synchronizer, so each is bounded to one core period and has no
# hold check.
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
