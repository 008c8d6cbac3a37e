kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["in_room*", "in_open", "in_lane*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["eg_credit*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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
figure = "bench_bytes_per_cycle"
min = 8.0

[[goal]]
figure = "die_area_um2"
max = 208400.0
