include = ["signoff/stereo_calibrator.limits.toml", "signoff/stereo_calibrator.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/route/route.def"
gds = "build/flow/final/final.gds"
