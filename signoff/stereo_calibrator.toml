include = "signoff/stereo_calibrator.limits.toml"
design = "design.json"

# The two clocks are divided from one source with aligned rising edges
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/route/route.def"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flip-flop for a scan flip-flop and stitches the chains by location"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester holds both resets released while it shifts"
