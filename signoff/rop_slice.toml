include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

# The routed database and its GDS. An earlier stage can be judged with
# -D stage=7_1_global_route, which leaves the layout checks without their files.
[vars]
stage = "8_final"

[files]
synth = "build/rop_slice/1_synth.v"
odb = "build/rop_slice/$stage.odb"
gds = "build/rop_slice/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Slice ports are registered on both sides of the boundary, with 600 ps on
# each side of it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The status pins of a slice reach the top's ports only through the quiet count and STATUS, so a bench of the
# slice alone checks stat_idle against the credits and requests on its channels.
[[extra_bench]]
top = "rop_slice_tb"
files = ["tb/rop_ref_pkg.sv", "tb/rop_stimulus_pkg.sv", "tb/rop_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# SCAN AND UNUSED FIELDS
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement; in functional mode scan_en is 0"

# The slice takes only the state, color and steps of an answer. It writes the
# footprint anew when it closes the block, and bits 63 and 62 are zero.
[[allow]]
what = "unread_input"
names = ["meta_rsp_data[2]", "meta_rsp_data[3]", "meta_rsp_data[4]", "meta_rsp_data[5]", "meta_rsp_data[62]", "meta_rsp_data[63]"]
reason = "the coarse footprint and the two zero bits of an open's answer are not needed to decode the block"
