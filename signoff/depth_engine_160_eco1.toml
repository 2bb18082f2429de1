include = ["signoff/depth_engine_160.limits.toml", "signoff/depth_engine.feeds.toml", "signoff/depth_engine.common.toml",
  "signoff/depth_engine.kit_liberty.toml"]
name = "depth_engine_160-eco1"

# release 1.1's patched sources, with the core clock of the grade, written by make grade-source
design = "build/grade160/design.json"

# the grade's synthesis as released; the ECO adds tie cells and buffers and resizes buffers on the routed database
[files]
synth = "build/grade160/synth/depth_engine.v"
def = "build/grade160_eco1/final/depth_engine.def"
gds = "build/grade160_eco1/final/depth_engine.gds"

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

# The ECO starts from release 1.2's final layout (make signoff checks its digest) and adds cells in sites of fill
# and decap cells; no cell of the release moves or goes, and the clock tree is not touched. Fill and decap cells
# are not compared.
[frozen]
start = "build/grade160/final/depth_engine.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
