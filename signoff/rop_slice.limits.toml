kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "shift_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.0

# Outline at RTL freeze: 135.216 x 136.080 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18401
