include = ["signoff/depth_engine_160.limits.toml", "signoff/depth_engine.feeds.toml", "signoff/depth_engine.common.toml"]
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

# the kit's cell Liberty, as in the grade's synthesis, the loop check and the hand-off views; the grade's layout
# of release 1.2 was repaired on the flow platform's earlier revision
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# a drop-in for release 1.1: the chip sees the same outline, ports, pins and pin order, so one abstract serves both
[frozen]
start = "build/eco1/final/depth_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
