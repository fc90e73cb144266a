include = ["signoff/hj_top.limits.toml", "signoff/hj_top_slice_$slice.toml"]
design = "design.json"
patience = 4

# The slice as its routed views, or as its RTL alone for an early run in CI
[vars]
slice = "views"

[files]
synth = "build/hj_top/orfs/results/asap7/hj_top/base/1_2_yosys.v"
odb = "build/hj_top/final/6_final.odb"
gds = "build/hj_top/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# Power and IR drop over the sustained-probe stretch of the workload, which
# the testbench marks with two figures
[power]
from_ns = "probe_start_ns"
to_ns = "probe_end_ns"

[[allow]]
what = "latch"
names = ["u_scan_entry_*", "u_scan_lockup_*"]
reason = "scan lockup latches: one in front of each slice segment, transparent while clk_core is low, and one at each change of clock domain inside a channel, on the launching flop's clock; in func and bist they pass scan data that no flop takes"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers every transfer without wait states but PHASE_REQ's one, so NONSEQ and SEQ are handled alike and only htrans[1] is read"

# The chains are stitched after global placement, through the slices'
# segments; scan_en holds every flop on its functional input
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement in the flow, after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/hj_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hj_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_top_shift.sdc"]

# Scan channels, every mode
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]

# Functional ports in shift
[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "t*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
