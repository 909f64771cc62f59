# Port budgets of the integration notes, at a top that holds the block's timing model.
# The budgets count from the mean clock arrival at the block's registers, which the model
# does not carry. The session sets it for the corner in clk_arrival and pclk_arrival (ns),
# and every port delay is moved by it.

# clocks
create_clock -name clk -period 7.1429 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# iq and pwr streams
set stream_inputs [get_ports {iq_valid iq_data[*] iq_firing[*] iq_segment_start pwr_ready}]
set stream_outputs [get_ports {iq_ready pwr_valid pwr_data[*]}]
set_input_delay -clock clk -max [expr {$clk_arrival + 4.6}] $stream_inputs
set_input_delay -clock clk -min [expr {$clk_arrival + 0.0}] $stream_inputs
set_output_delay -clock clk -max [expr {3.1 - $clk_arrival}] $stream_outputs
set_output_delay -clock clk -min [expr {-0.7 - $clk_arrival}] $stream_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock pclk -max [expr {$pclk_arrival + 10.0}] $apb_inputs
set_input_delay -clock pclk -min [expr {$pclk_arrival + 0.0}] $apb_inputs
set_output_delay -clock pclk -max [expr {10.0 - $pclk_arrival}] $apb_outputs
set_output_delay -clock pclk -min [expr {0.0 - $pclk_arrival}] $apb_outputs

# scan chains, functional mode
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock clk -max [expr {$clk_arrival + 2.0}] $core_chain_in
set_input_delay -clock clk -min [expr {$clk_arrival + 0.0}] $core_chain_in
set_output_delay -clock clk -max [expr {2.0 - $clk_arrival}] $core_chain_out
set_output_delay -clock clk -min [expr {0.0 - $clk_arrival}] $core_chain_out
set_input_delay -clock pclk -max [expr {$pclk_arrival + 2.0}] [get_ports {scan_in[15]}]
set_input_delay -clock pclk -min [expr {$pclk_arrival + 0.0}] [get_ports {scan_in[15]}]
set_output_delay -clock pclk -max [expr {2.0 - $pclk_arrival}] [get_ports {scan_out[15]}]
set_output_delay -clock pclk -min [expr {0.0 - $pclk_arrival}] [get_ports {scan_out[15]}]
