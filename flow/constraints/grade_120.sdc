# Functional mode, 120 MHz grade

# Periods
set core_period 8.333
set config_period 16.666

# Port budgets of the specification
set isp_input_budget 3.3
set result_output_budget 3.8
set disparity_input_budget 4.6
set disparity_output_budget 4.2
set axil_budget 6.7

# Budgets that the block sets itself, scaled with the period like the SoC's
set isp_ready_budget 4.2
set result_ready_budget 3.8
set core_scan_budget 4.2
set config_scan_budget 8.3
set reset_release_bound 4.0

source flow/constraints/func.sdc
