# Scan shift mode

# The tester drives both clock ports with the same 25 MHz clock
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name cfg_clk -period 40.0 -waveform {0 20.0} [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two ports come from one tester clock but through separate pins and trees, so paths
# between them carry the same port alignment as in functional mode.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks cfg_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test inputs
# Shift holds scan enable, and test mode takes the resets from their ports and disables
# the SRAMs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Scan ports
# The tester applies scan data a quarter period after the edge and strobes the outputs a
# quarter period before the next one.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$config_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs while it
# shifts, so they keep the same quarter-period budgets as the scan ports.
set core_inputs [get_ports {isp_left_tdata[*] isp_left_tvalid isp_left_tuser isp_left_tlast
                            isp_right_tdata[*] isp_right_tvalid isp_right_tuser isp_right_tlast
                            result_ready disparity_in_data[*] disparity_in_valid
                            disparity_in_frame_start disparity_in_frame_end scan_en test_mode}]
set core_outputs [get_ports {isp_left_tready isp_right_tready result_data[*] result_valid
                             disparity_out_data[*] disparity_out_valid disparity_out_frame_start
                             disparity_out_frame_end}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set config_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                               axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set config_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
                                axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$config_outside -max 10.0 $config_inputs
set_input_delay {*}$config_outside -min 0.0 $config_inputs
set_output_delay {*}$config_outside -max 10.0 $config_outputs
set_output_delay {*}$config_outside -min 0.0 $config_outputs

# Resets
# In test mode the resets go straight from their ports to the registers. The tester holds
# them released while it shifts, so they are bounded like any asynchronous input and carry
# no hold check.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$config_outside 0.0 [get_ports cfg_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
