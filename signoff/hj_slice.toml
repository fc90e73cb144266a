include = "signoff/hj_slice.limits.toml"
design = "designs/hj_slice.json"

[files]
synth = "build/hj_slice/orfs/results/asap7/hj_slice/base/1_2_yosys.v"
odb = "build/hj_slice/final/6_final.odb"
gds = "build/hj_slice/final/6_final.gds"

# The flow's copy of the kit's Liberty has no internal or leakage power, so
# that each macro counts only its macro_mw
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64_nopower.lib", typical = "build/views/fakeram_256x64_nopower.lib", fast = "build/views/fakeram_256x64_nopower.lib" }

[[allow]]
what = "latch"
names = ["u_scan_exit_*"]
reason = "scan lockup latches at the end of each segment, transparent while clk_core is low; in func and bist they pass a flop that nobody samples"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-only control yet; the port is kept so that the slice's pins need not change when one is added"

# The chains are stitched after global placement; SI and the exit latches'
# D are rewired, and scan_en holds every flop on its functional input
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement in the flow, after synthesis"

# Power and IR drop over the sustained-probe stretch of the workload, which
# the testbench marks with two figures
[power]
from_ns = "probe_start_ns"
to_ns = "probe_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/hj_slice_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hj_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_slice_shift.sdc"]

# Port budgets as the slice's SDC derives them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "probe_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "build_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "ins_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.689]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
