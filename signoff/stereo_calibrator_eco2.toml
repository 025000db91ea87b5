include = ["signoff/stereo_calibrator.limits.toml", "signoff/stereo_calibrator.grade_120.toml",
           "signoff/stereo_calibrator.common.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/flow/synth/synth.v"
def = "build/eco2/flow/route/route.def"
gds = "build/eco2/flow/final/final.gds"

# The ECO changes the previous revision's routed layout; what the command can hold stays
[frozen]
start = "build/eco1/flow/route/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_fit_unit.rejected_records[0]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[1]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[2]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[3]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[4]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[5]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[6]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[7]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[8]$_SDFFE_PP0P_", "u_fit_unit.rejected_records[9]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[0]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[1]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[2]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[3]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[4]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[5]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[6]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[7]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[8]$_SDFFE_PP0P_", "u_fit_unit.rejected_count[9]$_SDFFE_PP0P_"]
reason = "the clock tree gains the sinks of the working and published rejected-record counts, twenty new flip-flops on existing leaves of the fit unit's gated clock"

# Size of the change: at most 300 added cells, and at most 2% of the start's 61,663 placed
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
