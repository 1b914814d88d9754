# Resolver top: limits from the specification
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["quad_ready"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_tile_cycles"
max = 4200

[[goal]]
figure = "bench_append_cycles"
max = 1024

# Outline at RTL freeze: four banks and the sorter at their outlines above, in one row
# with 12 um channels and edge strips
[[goal]]
figure = "die_area_um2"
max = 94200
