include = ["signoff/depth_engine.limits.toml", "signoff/depth_engine.feeds.toml", "signoff/depth_engine.common.toml",
  "signoff/depth_engine.kit_liberty.toml"]
name = "depth_engine-eco1"

# the patched copy of the released sources, relocated under build/ by make eco-source
design = "build/eco1/source/design.json"

[files]
synth = "build/eco1/synth/depth_engine.v"
def = "build/eco1/final/depth_engine.def"
gds = "build/eco1/final/depth_engine.gds"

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

# The ECO adds cells in free sites of the release 1.0 routed database and moves or removes none. Fill and decap
# cells are not compared, so no exception is needed for the ones that the new cells replace.
[frozen]
start = "build/final/depth_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
