include = ["signoff/depth_engine_160.limits.toml", "signoff/depth_engine.feeds.toml", "signoff/depth_engine.common.toml",
  "signoff/depth_engine.kit_liberty.toml"]
name = "depth_engine_160"

# release 1.1's patched sources, with the core clock of the grade, written by make grade-source
design = "build/grade160/design.json"

[files]
synth = "build/grade160/synth/depth_engine.v"
def = "build/grade160/final/depth_engine.def"
gds = "build/grade160/final/depth_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_160.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_160.sdc"]

# scan ports in functional mode, where scan_en holds them idle, get a quarter of the core period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.56]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.56]

# a drop-in for release 1.1: the chip sees the same outline, ports, pins and pin order, so one abstract serves both
[frozen]
start = "build/eco1/final/depth_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
