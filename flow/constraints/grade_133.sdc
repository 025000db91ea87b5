# Functional mode, 133 MHz grade

# Periods
set core_period 7.5
set config_period 15.0

# Port budgets of the specification
set isp_input_budget 2.97
set result_output_budget 3.42
set disparity_input_budget 4.14
set disparity_output_budget 3.78
set axil_budget 6.03

# Budgets that the block sets itself, scaled with the period like the SoC's
set isp_ready_budget 3.78
set result_ready_budget 3.42
set core_scan_budget 3.78
set config_scan_budget 7.47
set reset_release_bound 3.6

source flow/constraints/func.sdc
