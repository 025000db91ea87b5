include = ["signoff/stereo_calibrator.limits.toml", "signoff/stereo_calibrator.grade_120.toml",
           "signoff/stereo_calibrator.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/route/route.def"
gds = "build/flow/final/final.gds"

# Workload power at the typical corner, 15% below release 1.0's 70.4 mW
[[goal]]
figure = "power_mw"
max = 59.8
