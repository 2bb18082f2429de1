include = ["signoff/depth_engine.limits.toml", "signoff/depth_engine.feeds.toml", "signoff/depth_engine.common.toml",
  "signoff/depth_engine.kit_liberty.toml"]
name = "depth_engine-eco2"

# the released sources with both ECO patches, relocated under build/ by make eco2-source
design = "build/eco2/source/design.json"

[files]
synth = "build/eco2/synth/depth_engine.v"
def = "build/eco2/final/depth_engine.def"
gds = "build/eco2/final/depth_engine.gds"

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

# The ECO starts from release 1.1's final layout (make signoff checks its digest), adds cells in sites of fill and
# decap cells and rewires the tables' enables; no cell of the release moves or goes, and the clock tree is not
# touched. Fill and decap cells are not compared.
[frozen]
start = "build/eco1/final/depth_engine.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
