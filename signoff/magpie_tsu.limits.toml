kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x28 = 0.4

# CLOCKS
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "fill*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# THROUGHPUT
[[goal]]
figure = "bench_walker0_entries_per_cycle"
min = 1.0

[[goal]]
figure = "bench_walker1_entries_per_cycle"
min = 1.0

[[goal]]
figure = "prim_setup_lane_cycles"
value = "bench_prim_interval_cycles * bench_plane_lanes"
max = 24.0

# OUTLINE
# Frozen at RTL freeze: the L's bounding rectangle, 243.9 x 187.6 um.
[[goal]]
figure = "die_area_um2"
max = 45756.0
