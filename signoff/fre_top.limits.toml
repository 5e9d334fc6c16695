# Ischia-FRE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "slices_off"]
period_ns = 1.111

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "slices_off"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["in_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_ingress_gbps"
min = 230.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 151120.0
