include = ["signoff/stereo_calibrator_133.limits.toml", "signoff/stereo_calibrator.grade_133.toml",
           "signoff/stereo_calibrator.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/route/route.def"
gds = "build/flow/final/final.gds"

# Workload power at the typical corner at 133 MHz, the energy per cycle of the 120 MHz
# grade's 53.0 mW
[[goal]]
figure = "power_mw"
max = 58.9
