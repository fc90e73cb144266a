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
# segments; scan_en holds every flop on its functional input. The lockup
# latches' D is rewired from scan_in to the last flop of each top segment,
# and they pass only scan data, so their D is held too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "DLLx1_ASAP7_75t_*/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement in the flow, after synthesis"

# Clock-domain crossings (core, AHB and TAP clocks are asynchronous)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_phase_sender.req", "u_ahb_regs.u_snap_sender.req", "u_ahb_regs.u_status_receiver.ack", "u_bist_ctrl.done", "u_bist_ctrl.running", "u_core_ctrl.u_bist_receiver.ack", "u_core_ctrl.u_phase_receiver.ack", "u_core_ctrl.u_status_sender.req", "u_counters.u_snap_receiver.ack", "u_tap.bist_req"]
reason = "requests and acknowledges of the four-phase handshakes (phase request, counter snapshot, status word, BIST start) and the BIST running and done levels, each into a two-flop hj_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.phase_code", "u_ahb_regs.g_seed[*].seed_word", "u_core_ctrl.status_word", "u_counters.snap_*"]
reason = "held words: the phase code and the seeds, the status word and the counter snapshot are loaded only while their handshake is idle and captured once on the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["u_bist_ctrl.fail"]
to = ["u_tap.dr_shift"]
reason = "BIST fail bits change only at a start, while the TAP masks done for the start's handshake, and as done rises; a core reset clears done and leaves them. Capture-DR of BIST_STATUS takes them only with the synchronized done bit high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn", "trst_n"]
to = ["u_core_reset.*", "u_core_reset_ahb.*", "u_core_reset_tap.*", "u_ahb_reset_core.*", "u_tap_reset_core.*"]
reason = "each domain's copy of a reset asserts at once and releases through a two-flop hj_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.ir", "u_tap.bist_req", "u_tap.tdo_en"]
reason = "TRST clears the TAP controller, the instruction register, the BIST request and the output enable asynchronously (IEEE 1149.1); it is released with TMS high, so the controller stays in Test-Logic-Reset on any tck edge"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_ingress.ready_q"]
reason = "the pin lowers ing0_ready at once, and lane 0's build credit follows ready; the same edge asserts the synchronized core reset at once, which holds ready_q at 0 from the next clock, and on release that reset holds it for two more clocks, so ready_q never takes the pin while it changes"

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
