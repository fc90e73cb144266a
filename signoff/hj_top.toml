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
