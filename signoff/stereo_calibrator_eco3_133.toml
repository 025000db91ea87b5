include = ["signoff/stereo_calibrator_133.limits.toml", "signoff/stereo_calibrator.grade_133.toml",
           "signoff/stereo_calibrator.common.toml"]
design = "build/eco3/design.json"

[files]
synth = "build/eco3/flow/synth/synth.v"
def = "build/eco3/flow/route/route.def"
gds = "build/eco3/flow/final/final.gds"

# A metal-only change of eco2's routed layout: every cell, fill included, keeps its master,
# place and orientation, and the grid's layers and the channels' long routes stay as they are
[frozen]
start = "build/eco2/flow/route/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]

# Size of the change: spare cells only, none added and none moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Workload power at the typical corner at 133 MHz, the energy per cycle of the 120 MHz
# grade's 53.0 mW
[[goal]]
figure = "power_mw"
max = 58.9
