include = ["signoff/stereo_calibrator.limits.toml", "signoff/stereo_calibrator.grade_120.toml",
           "signoff/stereo_calibrator.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/route/route.def"
gds = "build/flow/final/final.gds"

# Workload power at the typical corner, release 1.4: about a tenth below release 1.3's 58.8 mW
[[goal]]
figure = "power_mw"
max = 53.0
