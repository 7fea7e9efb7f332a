# Lestes-ORX block limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 cells; a ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# north edge
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.3, 3.7]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# west edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "sw_*"
modes = ["func"]
output_ns = [0.0, 2.9]

# one aligned sample per core cycle while valid
[[goal]]
figure = "bench_aligned_per_valid_cycle"
min = 1.0

# outline fixed at RTL freeze: the die that the 52% starting utilization gave
[[goal]]
figure = "die_area_um2"
max = 2625300
