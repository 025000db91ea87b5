# Functional mode of the 120 MHz grade, which every level of the grade includes beside the
# specification's limits and the shared entries

[[mode]]
name = "func"
sdc = ["flow/constraints/grade_120.sdc"]

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = "result_ready"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "isp_*_tready"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]
