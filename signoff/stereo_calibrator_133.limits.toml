# Stereo vertical-offset calibrator, 133 MHz grade: limits of the specification
# The same layouts as the 120 MHz grade, timed at a core period of 7.5 ns. Port budgets
# are those of the 120 MHz grade scaled with the period (0.9 of each).

kind = "block"
kit = "ihp-sg13g2"

# Planned cells for the size check: twice the estimate of 32,000, because synthesis
# settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ISP streams
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 2.97]

# Result port to the rectification engine
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 3.42]

# Disparity pass-through
[[timing.port]]
name = "disparity_in_*"
modes = ["func"]
input_ns = [0.0, 4.14]

[[timing.port]]
name = "disparity_out_*"
modes = ["func"]
output_ns = [0.0, 3.78]

# AXI4-Lite, against the configuration clock
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 6.03]
output_ns = [0.0, 6.03]

# Throughput: a grid row within the residency of its band, in core cycles (17,778 at this
# grade, so the bound of the 120 MHz grade is kept)
[[goal]]
figure = "bench_grid_row_cycles"
max = 16000

# The outline of the 120 MHz grade (die 3,219.36 x 2,154.60 um)
[[goal]]
figure = "die_area_um2"
max = 6936434
