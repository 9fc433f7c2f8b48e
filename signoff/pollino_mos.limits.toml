kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.2
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.24]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"
max = 24000

[[goal]]
figure = "die_area_um2"
max = 7000000

[[goal]]
figure = "die_area_um2"
max = 6982566
