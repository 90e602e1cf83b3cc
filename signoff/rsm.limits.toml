kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist", "shift"]
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.51

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 50.0

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = ["map_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["tile_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["start_*", "pose_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "iteration_budget_ratio"
value = "bench_max_iteration_cycles / (1300 + 16400 / bench_lanes)"
max = 1.0

[[goal]]
figure = "frame_ms"
value = "16 * bench_max_start_cycles * period_ns / 1000000"
max = 10.0

[[goal]]
figure = "die_area_um2"
max = 5270000
