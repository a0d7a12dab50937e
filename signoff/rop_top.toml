include = "signoff/rop_top.limits.toml"
design = "designs/rop_top.json"

# The final stage's database (the routed ECO with the final threshold swap) and its GDS. An
# earlier stage can be judged with -D stage=8_route, or -D stage=6_cts, which leaves the layout
# checks without their files.
[vars]
stage = "9_final"

[files]
synth = "build/rop_top/1_synth.v"
odb = "build/rop_top/$stage.odb"
gds = "build/rop_top/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The slice's abstract and timing models, one session a corner, from its final database with the
# clock propagated, and its layout from the slice's own flow
[[macro]]
name = "rop_slice"
lef = "build/rop_slice/views/rop_slice.lef"
gds = "build/rop_slice/8_final.gds"
lib = { slow = "build/rop_slice/views/rop_slice_SS.lib", typical = "build/rop_slice/views/rop_slice_TT.lib", fast = "build/rop_slice/views/rop_slice_FF.lib" }

# PORTS THAT THE LOCKED ENTRIES LEAVE OUT

# Fragment readys, registered, against the fragment ports' budget
[[timing.port]]
name = "frag*_ready"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Chain pins keep their scan I/O budget in func, where the tester holds them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock and reset pins
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the synchronizers are bypassed and the tester drives both resets like scan inputs;
# rst_n changes only while clk is stopped, and the shift SDC holds it high
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Functional ports in shift, with their functional budgets against the top's phase clock
[[timing.port]]
name = "frag*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "md_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2w_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the APB flops take the 5 ns phase 0 clock; the tester's APB timing set keeps the
# functional share of the period, 4 ns of 10 ns, which is 2 ns of 5 ns
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches the chains after global placement; in functional mode scan_en and scan_mode are 0"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["acc_req", "acc_ack", "cfg_req", "cfg_ack", "err_req", "err_ack", "ctrl_enable"]
reason = "request and acknowledge toggles of the APB access, configuration and error handshakes, and the enable level, each through a two-stage synchronizer wrapper"

[[crossing]]
scheme = "qualified"
from = ["acc_index", "acc_write", "acc_wdata", "acc_rdata", "cfg_hold_clear_color", "cfg_hold_surface_base", "cfg_hold_md_base", "cfg_hold_forced", "cfg_hold_l2_credits"]
reason = "held from before their request or acknowledge toggles until it comes back, and taken on the far side only on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clock_reset.u_apb_reset_sync.stage_1", "u_clock_reset.u_apb_reset_sync.stage_2"]
reason = "APB reset into its synchronizer: asynchronous assert, two-stage release on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage_1", "u_clock_reset.u_core_reset_sync.stage_2", "u_apb_regs.u_core_reset_catch.stage_1", "u_apb_regs.u_core_reset_catch.stage_2"]
reason = "core reset into its synchronizer on clk, and into the APB side's catch, which tells the APB registers that the core is in reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "chain inputs: in functional mode scan_en is 0, so the slices' scan flops take D, and the tester holds the pins"

# Block addresses are 32-byte aligned on the L2 channel and 8-byte aligned on
# the metadata channel, so their low bits are zero.
[[allow]]
what = "constant_output"
names = ["l2w_addr[0]", "l2w_addr[1]", "l2w_addr[2]", "l2w_addr[3]", "l2w_addr[4]", "md_req_addr[0]", "md_req_addr[1]", "md_req_addr[2]"]
reason = "the low address bits of aligned beats and metadata words are zero by the interface's definition"
