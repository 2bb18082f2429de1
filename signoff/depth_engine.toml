include = ["signoff/depth_engine.limits.toml", "signoff/depth_engine.feeds.toml", "signoff/depth_engine.common.toml",
  "signoff/depth_engine.kit_liberty.toml"]
design = "design.json"

[files]
synth = "build/synth/depth_engine.v"
def = "build/final/depth_engine.def"
gds = "build/final/depth_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, where scan_en holds them idle, get a quarter of the core period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.8]
