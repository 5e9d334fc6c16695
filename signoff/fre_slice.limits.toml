# Ischia-FRE slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111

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

[[goal]]
figure = "die_area_um2"
max = 18822.0
