# Functional mode

# The grade's file (grade_120.sdc, grade_133.sdc) sets the periods and budgets, then reads this body.

# Core clock
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]

# Configuration clock. The SoC divides it from the core clock with its rising edges on rising
# edges of clk, so it is created on its own port with an aligned waveform and timed as a
# synchronous clock against clk.
create_clock -name cfg_clk -period $config_period -waveform [list 0 [expr {$config_period / 2.0}]] [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Paths between the two domains also carry the alignment of the two clock ports at the SoC
# (0.10 ns either way), which the integration notes require of the clock controller.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks cfg_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test inputs
# Scan shift and test mode are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# ISP streams
set isp_inputs [get_ports {isp_left_tdata[*] isp_left_tvalid isp_left_tuser isp_left_tlast
                           isp_right_tdata[*] isp_right_tvalid isp_right_tuser isp_right_tlast}]
set_input_delay {*}$core_outside -max $isp_input_budget $isp_inputs
set_input_delay {*}$core_outside -min 0.0 $isp_inputs

# The ready outputs come straight from registers and the ISP needs most of the cycle to
# decide its next beat, so the block keeps about half the period and gives the ISP the rest.
set isp_ready [get_ports {isp_left_tready isp_right_tready}]
set_output_delay {*}$core_outside -max $isp_ready_budget $isp_ready
set_output_delay {*}$core_outside -min 0.0 $isp_ready

# Result port
set result_outputs [get_ports {result_data[*] result_valid}]
set_output_delay {*}$core_outside -max $result_output_budget $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# The rectification engine answers result_valid from its own logic, so result_ready is given
# the same share of the cycle as the result outputs.
set_input_delay {*}$core_outside -max $result_ready_budget [get_ports result_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports result_ready]

# Disparity pass-through
set disparity_inputs [get_ports {disparity_in_data[*] disparity_in_valid disparity_in_frame_start disparity_in_frame_end}]
set_input_delay {*}$core_outside -max $disparity_input_budget $disparity_inputs
set_input_delay {*}$core_outside -min 0.0 $disparity_inputs

set disparity_outputs [get_ports {disparity_out_data[*] disparity_out_valid disparity_out_frame_start disparity_out_frame_end}]
set_output_delay {*}$core_outside -max $disparity_output_budget $disparity_outputs
set_output_delay {*}$core_outside -min 0.0 $disparity_outputs

# AXI4-Lite
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                            axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set_input_delay {*}$config_outside -max $axil_budget $axil_inputs
set_input_delay {*}$config_outside -min 0.0 $axil_inputs

set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
                             axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_output_delay {*}$config_outside -max $axil_budget $axil_outputs
set_output_delay {*}$config_outside -min 0.0 $axil_outputs

# Scan ports
# The tester drives scan data only in shift mode, but the scan-data pins and the last flop of
# each chain stay timed here, so they get about half of their chain's clock period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$config_outside -max $config_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$config_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_outside -max $config_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0.0 [get_ports {scan_out[7]}]

# Static test inputs are set long before the first edge that uses them, so they get the
# whole budget of an ISP input. Case analysis above holds them in this mode.
set_input_delay {*}$core_outside -max $isp_input_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# Resets
# Both resets are asynchronous and reach only their own synchronizer (and, in test mode, the
# registers behind it). The bound keeps the release within a cycle at the synchronizer, and
# hold is not checked because the second stage absorbs the release.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$config_outside 0.0 [get_ports cfg_rst_n]
set_max_delay $reset_release_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Solver multiplier
# The product register captures the combinational 32 x 32 product MULTIPLY_CYCLES cycles after
# the operand registers load. The assertions in fit_unit that the operands hold from the cycle
# after the load through the capture, and that the capture comes exactly MULTIPLY_CYCLES
# cycles after the load, guard both lines. The count is read from the package that the RTL
# and those assertions use.
set solver_package [open rtl/solver_timing_pkg.sv]
set solver_text [read $solver_package]
close $solver_package
set solver_values [dict create]
foreach {line name expression} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $solver_text] {
    foreach known [dict keys $solver_values] {
        regsub -all "\\m$known\\M" $expression [dict get $solver_values $known] expression
    }
    dict set solver_values $name [expr $expression]
}
set multiply_cycles [dict get $solver_values MULTIPLY_CYCLES]
set multiply_operands [get_cells -hierarchical {*multiply_operand_a[* *multiply_operand_b[*}]
set multiply_product [get_cells -hierarchical {*multiply_product[*}]
set_multicycle_path $multiply_cycles -setup -from $multiply_operands -to $multiply_product
set_multicycle_path [expr {$multiply_cycles - 1}] -hold -from $multiply_operands -to $multiply_product
