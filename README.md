# Lynchet-HJ

Lynchet-HJ is an eight-lane cuckoo hash-join probe engine in ASAP7 at
1.06 GHz. Every core cycle it takes up to eight fact rows (key and row ID)
from a column-scan unit to the west and returns, exactly six cycles later,
one result per row (row ID, payload and hit) to an aggregation unit to the
east. Each lane looks its rows up in its own copy of a unique-key dimension
table, held in a hardened slice (`hj_slice`) with five 256 x 64 SRAM ways, an
8-entry stash and an insert engine that displaces residents up to 32 times.
The eight slices stand in one column under the top (`hj_top`), whose logic
lies in strips to the west (ingress and build broadcast), east (egress) and
south (AHB-Lite registers, counters, phase control, JTAG TAP and BIST
collection). Production test is built in: scan flops on both levels, March C-
BIST of all 40 SRAMs through the TAP, and 16 top-level scan channels.

<img src="doc/images/hj_top_routed.png" alt="Routed hj_top" width="120" align="right">

The routed top (run 009, right, north up), 179.6 x 714.2 um: the eight slices
in one column with 8.64 um channels, the ingress registers and broadcast in
the west strip, the egress registers in the east strip and the AHB slave,
counters, phase control, TAP and scan ports in the south strip. Each slice
(run 007, `doc/images/hj_slice_routed.png`) is 155.5 x 77.8 um with its five
SRAMs along the north edge.

## RTL freeze

The RTL is frozen at commit `729d6d5`, its last change; no RTL file has
changed since. The outlines that 54% slice utilization gives, for the
specification's limits:

| Level | Die | Core |
|---|---|---|
| `hj_slice` | 155.52 x 77.76 um (12,093 um2) | 153.36 x 75.60 um |
| `hj_top` | 179.604 x 714.150 um (128,264 um2) | 177.444 x 711.990 um |

## Targets and results

Figures come from the sign-off runs of both levels built at commit
`7ab4d49` (run 009) unless the row names another run. Figures that
rest on the SRAM's typical-only timing view are estimates. The design is not
signed off: neither level has SIGNOFF PASS.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Probe rate, sustained, 8 lanes | at least 8.0 per cycle | 8.000 | sign-off `bench`, slice, run 009 | met |
| Probe latency, west pin to east pin | at most 10 cycles, fixed | 6, every row | sign-off `bench`, run 009 | met |
| Build cycles beyond 2 a row and 3 a displacement | at most 0 | 0 | sign-off `bench`, run 009 | met |
| Testbench, both levels | all pass | slice 15 of 15, top 17 of 17 items | sign-off `bench`, run 009 | met |
| Coverage, lines and branches | 90% | slice 99.3% and 99.2% | sign-off `coverage`, run 009 | met (slice) |
| Mutants caught | the mutants check's bar | slice passes, 3 survivors listed | sign-off `mutants`, run 009 | met; survivors open |
| Slice setup / hold, all modes, SS, TT and FF, extracted | at least 0 | +38.8 ps / +3.6 ps | run 009 | met |
| Top setup / hold, all modes | at least 0 | -99.3 ps (scan stitch) / -38.0 ps in func, -474 ps in shift (1,309 endpoints) | run 009 | open |
| Top port skew at clk_core's port registers | at most 47 ps | 77 ps | run 009 | open |
| Slew | at most 0.32 ns | slice met; top 18 pins over, worst 0.51 ns | run 009 | open (top) |
| Slice static IR drop | 0.6% (slice share) | 0.64% VSS, 0.50% VDD | run 009 | open (VSS) |
| Slice power, sustained-probe window | (figure) | 15.47 mW | run 009 | measured |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 17,158 routed | run 009 | under |
| Top cells (estimate 15,000) | planned size | 25,264 routed | run 009 | over: 4,510 of them hold buffers |
| Slice utilization | 54% | 50.3% floorplan, 53.5% routed | run 007 (equal in 009) | met |
| Scan balance, 16 channels | longest within 5% of the mean | 1,908 and 1,907 flops (+0.02%, -0.04%) | run 009 | met |
| Stitch wire | under 10% of routed signal wire | slice 3.75%, top 3.57% | run 009, own check | met |
| Top channels | at most 12 um | 8.64 um | run 009 | met |
| Router violations, both levels | 0 | 0 and 0 | run 009 | met |
| LVS, both levels | pass | pass | run 009 | met |
| Sign-off of the slice, all three modes | SIGNOFF PASS | OPEN: 26 passed, ir open | run 009 | open |
| Top static IR drop | 1.8% (top share) | 4.73% VSS, 2.57% VDD | run 009 | open |
| Static IR drop, sum of both levels | 2.4% at the sustained-probe power | 5.36% | run 009, own check | open |
| DRC, both levels | no class beyond a stock block's | slice met; top M6.W.2 (880) and V7.M7.EN.1 (160) | run 009 | open (top) |
| Sign-off of the top, all three modes | SIGNOFF PASS | FAIL: 22 passed; ir, drc, slack, clocks, electrical, exceptions fail, levels open | run 009 | open |
| Clock skew, flat through both levels | at most 100 ps | 158.5 ps at SS, 146.8 ps at FF | run 009, own check | open |
| Flat timing across the slice boundary | at least 0 | setup -106.1 ps (func, SS), hold -71.1 ps (func, FF); 2,128 drivers without parasitics | run 009, own check | open |
| Hold buffers | under 8% of cell area | top 8.41% | run 009, own check | open (top) |
| BIST on the final netlists | passes, names a stuck macro | passes, names u_slice_5 way 2 | run 009, own check | met |
| Scan shift through every channel | every flop in place | slice 2 of 2, top 16 of 16 channels | run 009, own check | met |
| Four-state reset simulation | no control output unknown | passes at both levels | run 009, own check | met |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen), the
reference model and the self-checking testbench, the constraints of all three
modes for both levels, both levels routed to GDS from `make routed` with no
router violation, the sign-off command run in full on both levels with
`--record`, and the own checks run by `make signoff`. The hand-off views
(`make views`) were built from the run 008 layout, and not yet from run
009's.

Open:

- The slice is not signed off: static IR drop on VSS, 0.64% against 0.6%, at
  the SRAM clock buffers. Every other check passes.
- The top is not signed off: hold in shift (-474 ps, the flow repairs hold
  only with the func constraints), setup on a scan stitch wire (-99 ps), hold
  at the egress pins and inside the top in func (to -38 ps), port skew (77 ps
  against 47 ps), slew on 18 pins, static IR drop (4.73% against 1.8%), two
  DRC rules in the south strip's grid, and one constraint that matches no
  path. Each is in `signoff/pending` with its figure and cause; run 009 has
  the diagnosis.
- Of the project's own checks on the run 009 layout, the four-state reset
  simulation, BIST, scan shift, scan balance and stitch wire pass; flat
  timing, flat skew, the top's hold-buffer area and the summed IR drop fail,
  and so do two checks of the targets script: the slice's SRAMs carry up to
  0.088 mW of Liberty power in the sign-off power report where none is
  expected, and the script looks for the bump feed points in
  `signoff/hj_top.toml`, while they are included through
  `signoff/hj_top_slice_views.toml`. Flat timing also left 2,128 drivers
  without parasitics.
- Three slice mutants survive without a better test.
- CI took 29 minutes, against an aim of 20.

The figures in this README come from commit `7ab4d49` (run 009).

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the reference model and its case files, parses the documents, runs
the testbench at both levels with the mutants and coverage through the
sign-off tool,
builds the slice through placement and the top's synthesized netlist, checks
the slice's floorplan against its targets, and runs the sign-off tool's early
checks at both levels. Individual stages are `make slice-synth`,
`slice-floorplan`, `slice-global-place`, `slice-stitch`, `slice-place`,
`slice-cts`, `slice-global-route`, `slice-route`, `slice-final` and
`slice-abstract`, and the same for the top (`top-synth` and so on); each is
redone only when the content of its inputs changes. `make routed` builds
both levels to GDS; `make signoff` does that, runs the sign-off command in
full on each level with `--record` (into `runs/signoff.csv`) and then the
project's own checks (`make own-checks`: scan shift simulation, four-state
reset simulation, flat timing, BIST on the final netlists and the targets
that sign-off does not measure). `make views` writes the hand-off views
(GDS, LEF, Liberty per corner, netlist, SPEF, resolved SDC per mode, scan
channel definition and TAP instruction map) under `build/views/handoff/`.
Results go under `build/`. CI (`make ci`) took 29 minutes on this machine (commit `4be80db`, in a
fresh clone with an empty HOME, beside other runs), against an aim of 20.

Tools: the machine's `signoff` command (the project's sign-off: only SIGNOFF
PASS counts), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Yosys, Verilator 5, Icarus Verilog, KLayout and its
Python module (`$PYTHON_EXE`), and Python 3 with docutils.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench and the project's SRAM model |
| `model/` | reference model and the generator of the case files |
| `tests/` | model self-test and case files (`tests/cases/`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, review table and test plan |
| `runs/` | run table and run records |
