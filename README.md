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

The routed top (run 017, right, north up), 179.6 x 714.2 um: the eight slices
in one column with 8.64 um channels, the ingress registers and broadcast in
the west strip, the egress registers in the east strip and the AHB slave,
counters, phase control, TAP and scan ports in the south strip. Each slice
(`doc/images/hj_slice_routed.png`) is 155.5 x 77.8 um with its five SRAMs
along the north edge. The top's static drop map after the clock tree is
`doc/images/hj_top_ir_drop.png` (run 012's grid, own analysis).

## Status

`hj_slice` is signed off: SIGNOFF PASS in all three modes (func, bist,
shift), run 016 (the layout of the slice flow of commit `5c0cfb8`, signed
off with the testbench of commit `4321db7`). `hj_top` is not signed off:
SIGNOFF FAIL in run 017 (flow of commit `1a7f0b2`). Its one miss is slew on
4 slice input pins (worst 0.349 ns against 0.32 ns), listed in
`signoff/pending`; the `slack` verdict failed only on its pending row, under
which nothing failed any more, and that row is removed. Release 1.0 has not
been declared.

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

The slice's figures come from its sign-off in run 016 (slice flow of commit
`5c0cfb8`, layout identical to runs 010 and 012, testbench of commit
`4321db7`), the top's from its sign-off in run 017 (flow of commit
`1a7f0b2`), unless the row names another run. Run 017 differs from run 016
only by the threshold-voltage trim at the end of the ECO.
Figures that rest on the SRAM's typical-only timing view are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Probe rate, sustained, 8 lanes | at least 8.0 per cycle | 8.000 | sign-off `bench`, slice, run 016 | met |
| Probe latency, west pin to east pin | at most 10 cycles, fixed | 6, every row | sign-off `bench`, run 016 | met |
| Build cycles beyond 2 a row and 3 a displacement | at most 0 | 0 | sign-off `bench`, run 016 | met |
| Testbench, both levels | all pass | slice 15 of 15, top 17 of 17 items | sign-off `bench`, run 016 | met |
| Coverage, lines and branches | 90% | slice 99.3% and 99.2% | sign-off `coverage`, run 016 | met |
| Mutants caught | the mutants check's bar | passes at both levels; slice 29 of 30 (control 17 of 20), top 28 of 30 (control 19 of 20) | sign-off `mutants`, run 016 | met; survivors listed |
| Slice setup / hold, all modes, SS, TT and FF, extracted | at least 0 | +14.5 ps / +2.8 ps | run 016 | met |
| Slice static IR drop | 0.6% (slice share) | 0.51% (3.19 mV) | run 016 | met |
| Slice power, sustained-probe window | (figure) | 15.43 mW | run 016 | measured |
| Block power, sustained-probe window | (figure) | 135.4 mW, the eight slices at 15.43 mW each included | run 016 | measured |
| Sign-off of the slice, all three modes | SIGNOFF PASS | PASS, 28 checks | run 016 | met |
| Top setup, all modes | at least 0 | +17.9 ps at SS | run 017 | met (-41.9 ps in run 016, -11.7 ps in run 013) |
| Top hold, func and bist | at least 0 | +1.0 ps | run 016 | met |
| Top hold, shift | at least 0 | met | run 016 | met (was -52.4 ps in run 013, -474 ps in run 009) |
| Top port skew at clk_core's port registers | at most 47 ps | passes at SS, TT and FF | run 016 | met (was 56.2 ps in run 013) |
| Slew | at most 0.32 ns | slice met; top 4 pins over at SS, worst 0.349 ns, all inputs of slices 0 and 7 | run 017 | open (top; 13 pins in run 013) |
| Top static IR drop | 1.8% (top share) | 1.05% (6.64 mV), worst of both rails, slice power included | run 016 | met (was 4.73% in run 009) |
| Static IR drop, sum of both levels | 2.4% at the sustained-probe power | 1.56% (0.506% + 1.054%) | run 016, own check | met (was 5.36%) |
| DRC, both levels | no class beyond a stock block's | slice met; top met | run 016 | met |
| Timing exceptions match paths | every exception matches | 32 of 32 match | run 016 | met |
| Top clock insertion, the top's registers, SS | (figure) | 623 ps mean (sign-off `clock_latency_ns`, hclk's delayed seed registers included); clk_core 473 to 598 ps flat | run 016 | measured |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 17,158 routed | run 010 | under |
| Top cells (estimate 15,000) | planned size | 25,531 routed | run 016 | over: 4,252 of them hold buffers, 1,492 slew buffers into the slices |
| Hold buffers, top | under 8% of cell area | 7.70% (310.0 of 4,024.3 um2) | run 016, own count of the routed database | met, thin (5.68% in run 013) |
| Slice utilization | 54% | 53.5% routed | run 010 | met |
| Scan balance, 16 channels | longest within 5% of the mean | 1,908 to 1,909 shift cycles (0.05%) | run 016, own check | met |
| Stitch wire | under 10% of routed signal wire | slice 3.76%, top 5.70% | run 016, own check | met |
| Top channels | at most 12 um | 8.64 um | run 016 | met |
| Router violations, both levels | 0 | 0 and 0 | runs 010 and 016 | met |
| LVS, both levels | pass | pass | run 016 | met |
| Sign-off of the top, all three modes | SIGNOFF PASS | FAIL (see Status) | run 017 | open |
| Clock skew, flat through both levels | at most 100 ps | 125.2 ps at SS, 84.6 ps at FF over 28,842 registers (latest in the south strip) | run 016, own check | open (95.6 / 67.8 ps in run 013) |
| Flat timing through both levels | at least 0 | setup +18.9 ps at SS (run 017); hold at FF -30.4 ps on 648 endpoints and at SS -17.7 ps on 56, starting at input ports, and -4.7 ps across a slice boundary at FF; every loaded driver annotated | run 016, own check | open |
| SLVT share | at most 25% | slice 0.5%, top 0.8%, flat 0.6% | run 016, own check | met |
| Slice timing views against flat timing | insertion within 5 ps, arcs within 5 to 10 ps | setup, hold and FF insertion within bounds; SS insertion 5.2 ps late on 2 values; FF clock-to-output 13.0 ps late (the fast view holds the latest paths) | run 016, own check | open (166.5 ps setup in run 013) |
| Macro power counted once | each SRAM's power once | slice met; top 123.42 mW for the eight slices, as their runs give | run 016, own check | met |
| Hand-off views (`make views` output) | built from the final layout | both levels built from run 017's layout: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC per mode (each read back with equal port slack), scan channel file, TAP map | run 017 | met |
| Scan shift through every channel, netlists | every flop in place | slice 2 of 2, top 16 of 16 channels | run 016, own check | met |
| BIST on the final netlists, 3 stuck macros | passes, names each stuck macro | clean run passes on all 40 macros; slice 7 way 4, slice 5 way 2 and slice 0 way 0 each named by their own fail bit (18 of 18 items) | run 016, own check | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL of both levels,
the reference model and the self-checking testbench, the constraints of all
three modes for both levels, the slice's sign-off (SIGNOFF PASS in run 016),
the top's power grid, IR drop, DRC and LVS, the top's timing exceptions,
hold in every mode of the top's sign-off (shift hold was -52 ps on 1,288
endpoints in run 013), port skew, the count of the slices' power in the top,
and the production test hand-off documents (`doc/production_test.rst`: TAP
instruction map, BIST sequence, scan channel file).

Open:

- The top is not signed off (run 017): slew on 4 input pins of slices 0
  and 7 (worst 0.349 ns). The ECO repairs slew on the extracted route and
  then routes every net again, which put these nets lower than estimated.
  The trim after that route made their drivers SLVT, which is not enough,
  and a buffer on each would need another route. Routing only the changed
  nets left 3,568 and 4,971 router markers in the crowded strips (runs 015
  and 016). The item is in `signoff/pending`.
- Flat clock skew through both levels is 125.2 ps at SS (at most 100), with
  the south strip's registers latest; it was 95.6 ps in run 013. The ECO of
  run 016 routed the clock nets again, and whether that alone moved the
  strip was not checked.
- Flat timing (run 017): setup passes (+18.9 ps), but hold at FF misses by
  -30.4 ps on 648 endpoints that start at input ports (`scan_in`, `ing*_key`), which the
  top's sign-off times as passing; the flat run refers the port budgets to
  the mean arrival of every register, slices included, and that cause is not
  separated further. Hold across a slice boundary is -4.7 ps at FF, which the
  fast view's clock-to-output (13 ps later than the earliest paths) hides
  from the top's sign-off.
- The slice's fast timing view states the clock-to-output of the latest
  paths, 13 ps later than flat timing at FF, and the slow view's insertion is
  5.2 ps late on two values against a bound of 5 ps. `make own-checks` fails
  on both.
- Two slice mutants (the BIST mode compare, survivors 1 and 95) survive;
  runs 011 and 016 explain why no port sequence that the interface allows
  shows them.
- Top hold buffers are 7.70% of cell area, under the 8% limit with little to
  spare.
- CI passed in 35 minutes (commit `e850ee0`), against an aim of 20.

The figures in this README come from commits `5c0cfb8` (the slice's layout),
`4321db7` (the slice's sign-off) and `1a7f0b2` (the top, run 017; the
own checks that did not change with the trim are run 016's, at `e850ee0`).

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
Results go under `build/`. CI (`make ci`) passed in 35 minutes on this machine (commit `e850ee0`, in a
fresh clone with an empty HOME, beside the top's sign-off), against an aim of 20.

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
