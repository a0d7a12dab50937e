kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = "shift_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "frag*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "md_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2w_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Sustained rate on the workload run, at least 95% of what the two ports and the decompression lanes allow
[[goal]]
figure = "throughput_ratio"
value = "bench_fragments_per_kcycle / (1000 * min(2, 4 / (0.75 + 0.25 * 64 / bench_decomp_lanes)))"
min = 0.95

# Outline at RTL freeze: 583.20 x 291.60 um, 2:1, four slices in a row with 9.94 um channels
[[goal]]
figure = "die_area_um2"
max = 170062
