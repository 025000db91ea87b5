# Functional mode of the 133 MHz grade, which every level of the grade includes beside the
# specification's limits and the shared entries

[[mode]]
name = "func"
sdc = ["flow/constraints/grade_133.sdc"]

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = "result_ready"
modes = ["func"]
input_ns = [0.0, 3.42]

[[timing.port]]
name = "isp_*_tready"
modes = ["func"]
output_ns = [0.0, 3.78]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 7.47]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 7.47]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.78]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.78]

# The workload runs at this grade's period, since the bench's own clock is the 120 MHz
# grade's
[power]
workload = "test=workload +period_ns=7.5"
