include = ["signoff/stereo_calibrator.limits.toml", "signoff/stereo_calibrator.grade_120.toml",
           "signoff/stereo_calibrator.common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/synth/synth.v"
def = "build/eco1/flow/route/route.def"
gds = "build/eco1/flow/final/final.gds"

# The ECO changes the previous revision's routed layout; what the command can hold stays
[frozen]
start = "build/flow/route/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_matcher.u_band_writer.u_bank_arbiter.defer_count[2]$_DFF_PN0_", "u_matcher.u_band_writer.u_bank_arbiter.defer_count[1]$_DFF_PN0_", "u_matcher.u_band_writer.u_bank_arbiter.defer_count[0]$_DFF_PN0_"]
reason = "the clock tree gains the sinks of the bank arbiter's defer counter, three new flip-flops on an existing clk leaf"

# Size of the change: at most 300 added cells, and at most 2% of the start's 61,641 placed
# instances other than fill cells (standard cells, antenna diodes and macros) moved
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1232

# Workload power at the typical corner, release 1.4: about a tenth below release 1.3's 58.8 mW
[[goal]]
figure = "power_mw"
max = 53.0
