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

The routed top (run 013, right, north up), 179.6 x 714.2 um: the eight slices
in one column with 8.64 um channels, the ingress registers and broadcast in
the west strip, the egress registers in the east strip and the AHB slave,
counters, phase control, TAP and scan ports in the south strip. Each slice
(`doc/images/hj_slice_routed.png`) is 155.5 x 77.8 um with its five SRAMs
along the north edge. The top's static drop map after the clock tree is
`doc/images/hj_top_ir_drop.png` (run 012's grid, own analysis).

## Status

`hj_slice` is signed off: SIGNOFF PASS in all three modes (func, bist,
shift), run 012, slice flow of commit `5c0cfb8`. `hj_top` is not signed off:
SIGNOFF FAIL in run 013 (flow of commit `2571916`), with hold, port skew and
slew still open. Release 1.0 has not been declared.

## RTL freeze

The RTL was frozen at commit `729d6d5`. One change followed, at commit
`dfd086e`: the IDCODE's JEDEC manufacturer code became a parameter of
`hj_top` (`TAP_MANUFACTURER_ID`, default 0) for chip integration to set. At
the default the IDCODE is 0x1484_A001 as before, and an equivalence check of
the TAP before and after proved every point. The outlines that 54% slice
utilization gives, for the specification's limits:

| Level | Die | Core |
|---|---|---|
| `hj_slice` | 155.52 x 77.76 um (12,093 um2) | 153.36 x 75.60 um |
| `hj_top` | 179.604 x 714.150 um (128,264 um2) | 177.444 x 711.990 um |

## Targets and results

The slice's figures come from its sign-off in run 012 (slice flow of commit
`5c0cfb8`, layout identical to run 010's), the top's from its sign-off in
run 013 (flow of commit `2571916`), unless the row names another run.
Figures that rest on the SRAM's typical-only timing view are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Probe rate, sustained, 8 lanes | at least 8.0 per cycle | 8.000 | sign-off `bench`, slice, run 012 | met |
| Probe latency, west pin to east pin | at most 10 cycles, fixed | 6, every row | sign-off `bench`, run 012 | met |
| Build cycles beyond 2 a row and 3 a displacement | at most 0 | 0 | sign-off `bench`, run 012 | met |
| Testbench, both levels | all pass | slice 15 of 15, top 17 of 17 items | sign-off `bench`, runs 012 and 013 | met |
| Coverage, lines and branches | 90% | slice 99.3% and 99.2% | sign-off `coverage`, run 012 | met |
| Mutants caught | the mutants check's bar | passes at both levels; slice 28 of 30, top 28 of 30 | sign-off `mutants`, run 011 | met; survivors listed |
| Slice setup / hold, all modes, SS, TT and FF, extracted | at least 0 | +14.5 ps / +2.8 ps | run 012 | met |
| Slice static IR drop | 0.6% (slice share) | 0.51% (3.19 mV) | run 012 | met |
| Slice power, sustained-probe window | (figure) | 15.43 mW | run 012 | measured |
| Sign-off of the slice, all three modes | SIGNOFF PASS | PASS, 28 checks | run 012 | met |
| Top setup, all modes | at least 0 | -11.7 ps at SS in func and bist, one endpoint (`u_slice_7/ins_dequeue` to `u_core_ctrl/ins_q[39]`) | run 013 | open |
| Top hold, func and bist | at least 0 | -21.9 ps at FF, 2 endpoints | run 013 | open |
| Top hold, shift | at least 0 | -52.4 ps at FF, 1,288 endpoints (hclk seed registers into clk_core's gated shadow registers) | run 013 | open (was -474 ps in run 009) |
| Top port skew at clk_core's port registers | at most 47 ps | 56.2 ps at SS; TT and FF pass | run 013 | open (was 77 ps) |
| Slew | at most 0.32 ns | slice met; top 13 pins over at SS, worst 0.52 ns | run 013 | open (top) |
| Top static IR drop | 1.8% (top share) | 0.70% (4.41 mV), worst of both rails | run 012 | met (was 4.73% in run 009) |
| Static IR drop, sum of both levels | 2.4% at the sustained-probe power | 1.19% (0.506% + 0.680%) | run 013, own check | met (was 5.36%) |
| DRC, both levels | no class beyond a stock block's | slice met; top met (M6.W.2 and V7.M7.EN.1 gone) | run 012 | met |
| Timing exceptions match paths | every exception matches | 32 of 32 match | run 012 | met |
| Top clock insertion, clk_core registers, SS / FF | (figure) | about 530 / 287 ps at the tree (placement estimate); 483 to 561 ps at SS routed, middle 90% | run 013 | measured (was about 690 ps at SS) |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 17,158 routed | run 010 | under |
| Top cells (estimate 15,000) | planned size | 23,689 routed | run 013 | over: 2,968 of them hold buffers |
| Hold buffers, top | under 8% of cell area | 5.68% (216.4 of 3,810.6 um2) | run 013, own count of the routed database | met (was 8.41%) |
| Slice utilization | 54% | 53.5% routed | run 010 | met |
| Scan balance, 16 channels | longest within 5% of the mean | 1,908 and 1,907 flops (+0.02%, -0.04%) | stitcher, run 012 | met |
| Stitch wire | under 10% of routed signal wire | slice 3.76%, top 5.95% | run 013, own check | met |
| Top channels | at most 12 um | 8.64 um | run 013 | met |
| Router violations, both levels | 0 | 0 and 0 | runs 010 and 013 | met |
| LVS, both levels | pass | pass | runs 012 and 013 | met |
| Sign-off of the top, all three modes | SIGNOFF PASS | FAIL (see Status) | run 013 | open |
| Clock skew, flat through both levels | at most 100 ps | 95.6 ps at SS, 67.8 ps at FF over 28,842 registers | run 013, own check | met (was 158.5 / 146.8 ps) |
| Flat timing across the slice boundary | at least 0 | setup -27.6 ps at SS (21 endpoints), hold -21.9 ps at FF in func, -52.4 ps in shift; every loaded driver annotated | run 013, own check | open |
| SLVT share | at most 25% | slice 0.5%, top 0.6%, flat 0.5% | run 013, own check | met |
| Slice timing views against flat timing | insertion within 5 ps, arcs within 5 to 10 ps | insertion 10.9 ps early at SS; SS setup up to 166.5 ps optimistic | run 013, own check | open |
| Macro power counted once | each SRAM's power once | slice met; the top's sign-off counts 0 mW for the slices (their views carry no power) | run 013, own check | open (top) |
| Hand-off views (`make views` output) | built from the final layout | both levels built from run 013's layout: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC per mode (each read back with equal port slack), scan channel file, TAP map | run 013 | met |
| Scan shift through every channel, netlists | every flop in place | slice 2 of 2, top 16 of 16 channels | run 013, own check | met |
| BIST on the final netlists, 3 stuck macros | passes, names each stuck macro | clean run passes on all 40 macros; slice 7 way 4, slice 5 way 2 and slice 0 way 0 each named by their own fail bit (18 of 18 items) | run 013, own check | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL of both levels,
the reference model and the self-checking testbench, the constraints of all
three modes for both levels, the slice's sign-off (SIGNOFF PASS in run 012),
the top's power grid (IR drop and DRC pass in run 012), the top's timing
exceptions, and production test hand-off documents (`doc/production_test.rst`:
TAP instruction map, BIST sequence, scan channel file).

Open:

- The top is not signed off (run 013): hold in shift at FF (-52 ps on 1,288
  endpoints), where hclk's tree and clk_core's gated shadow registers drift
  apart once routed after the flow's shift hold repair at placement; func
  setup -11.7 ps on one slice-to-top path and func hold -21.9 ps on two; port
  skew 56 ps at SS against 47 ps; slew on 13 pins, since the flow's ECO stage
  does not repair slew. Each is in `signoff/pending` with its figure and
  cause.
- The slice's timing views differ from flat timing by more than the stated
  bounds (SS setup up to 178 ps optimistic, insertion 11 ps early at SS, on
  run 009's layout), because `write_timing_model` writes checks without the
  OCV derate and without an input slew. `make own-checks` fails on it.
- Two slice mutants (the BIST mode compare, twice, and one hash bit) survive;
  run 011 explains why no port sequence can show them.
- The top's sign-off power counts 0 mW for the eight slices, whose timing
  views carry no power, so the top's power figure (11.35 mW) leaves out
  about 123 mW of slice power. The own macro-power check fails on it.
- Flat timing through both levels (run 013): setup -27.6 ps across a slice
  boundary at SS, and the hold misses that the top's sign-off shows.
- CI passed in 34 minutes (commit `2ce3188`), against an aim of 20; its
  bench, mutant and flow runs were not reordered this session.
- The ECO stage with slew repair was tried on run 009's database (18 slew
  violators down to 5) but left router DRC markers in its second version, so
  it is not in the flow.

The figures in this README come from commits `5c0cfb8` (slice) and
`2571916` (top).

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
Results go under `build/`. CI (`make ci`) passed in 34 minutes on this machine (commit `2ce3188`, in a
fresh clone with an empty HOME, beside two sign-off runs), against an aim of 20.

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
