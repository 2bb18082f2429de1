kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock of the 160 MHz grade, 6.25 ns
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "raw_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "raw_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# sustained workload, FIGURE cycles_per_pixel from the bench
[[goal]]
figure = "bench_cycles_per_pixel"
max = 16

# the outline of release 1.0: die 1,781.28 x 1,115.10 um, 1.6:1, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1986306
