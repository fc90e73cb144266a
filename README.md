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

The routed top (run 019, right, north up), 179.6 x 714.2 um: the eight slices
in one column with 8.64 um channels, the ingress registers and broadcast in
the west strip, the egress registers in the east strip and the AHB slave,
counters, phase control, TAP and scan ports in the south strip. Each slice
(`doc/images/hj_slice_routed.png`) is 155.5 x 77.8 um with its five SRAMs
along the north edge. The top's static drop map after the clock tree is
`doc/images/hj_top_ir_drop.png` (run 012's grid, own analysis).

## Status

Release 1.0. Both levels are signed off: SIGNOFF PASS for `hj_slice` and
for `hj_top` in all three modes (func, bist, shift), in run 019, `make
signoff` in a fresh clone on an empty build folder (the record gives its two
fast-forwards, which reran only the top's ECO and final stages).
`signoff/pending` is empty, and the sign-off command's release bars
(`--release`) pass on both levels. The design, flow and checks of release 1.0 are
those of commit `e80a1b7`; the release commit is `fb4f9de` (tag `v1.0`),
which adds only records and documents to it, as does the commit after it
with the CI figure. CI passed on `fb4f9de` from a fresh clone with an empty
HOME in 38 minutes. The release note is `doc/release.rst`.

Three of the project's own checks still fail in run 019 (`own-checks
failed: own-flat-timing own-liberty own-targets`), and the block is handed
off with them listed (see *What is closed and what is open*): flat hold
through both levels (at input ports, which the top's sign-off times as
passing, and -5.0 ps across a slice boundary at FF), the slice's timing
views against flat timing (the fast view's clock-to-output 13.0 ps late, the
slow view's insertion 5.2 ps late on 3 of 16 values), and flat clock skew at
SS (126.7 ps against 100 ps). `make signoff` therefore ends with `make
signoff failed: own-checks`, while both sign-off runs pass.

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

Every figure comes from run 019 (`make signoff` of commit `e80a1b7` in a
fresh clone: the sign-off of both levels and the own checks), unless the
row names another run. The slice's layout in run 019 is the one of runs 010,
012 and 016 to the byte. Figures that rest on the SRAM's typical-only timing
view are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Probe rate, sustained, 8 lanes | at least 8.0 per cycle | 8.000 | sign-off `bench` | met |
| Probe latency, west pin to east pin | at most 10 cycles, fixed | 6, every row | sign-off `bench` | met |
| Build cycles beyond 2 a row and 3 a displacement | at most 0 | 0 | sign-off `bench` | met |
| Testbench, both levels | all pass | slice 15 of 15, top 17 of 17 items | sign-off `bench` | met |
| Coverage, lines and branches | 90% | slice 99.3% and 99.2%, top 98.4% and 95.0% | sign-off `coverage` | met |
| Mutants caught | the mutants check's bar | passes at both levels; slice 29 of 30 (control 17 of 20), top 28 of 30 (control 19 of 20) | sign-off `mutants` | met; survivors listed |
| Slice setup / hold, all modes, SS, TT and FF, extracted | at least 0 | +14.5 ps / +2.8 ps | sign-off | met |
| Slice static IR drop | 0.6% (slice share) | 0.51% (3.19 mV) | sign-off | met |
| Slice power, sustained-probe window | (figure) | 15.43 mW | sign-off | measured |
| Sign-off of the slice, all three modes | SIGNOFF PASS | PASS, 28 checks; `--release` PASS, 29 checks | run 019 | met |
| Top setup, all modes | at least 0 | +26.4 ps at SS (`ing7_phase` into `u_ingress`) | sign-off | met |
| Top hold, all modes | at least 0 | +1.1 ps at FF (`hwdata[11]` into a seed word), shift +1.1 ps | sign-off | met, thin |
| Port skew at clk_core's port registers | at most 47 ps | top 34.2 ps at SS and 29.8 ps at FF, slice 21.6 and 22.7 ps | sign-off | met |
| Slew | at most 0.32 ns | slice met; top worst 0.289 ns at SS | sign-off | met (4 pins over in run 017) |
| Top static IR drop | 1.8% (top share) | 1.05% (6.64 mV), worst of both rails, slice power included | sign-off | met |
| Static IR drop, sum of both levels | 2.4% at the sustained-probe power | 1.56% (0.506% + 1.054%) | own check | met |
| Block power, sustained-probe window | (figure) | 135.6 mW, the eight slices at 15.43 mW each included | sign-off | measured |
| DRC, both levels | no class beyond a stock block's | slice met; top met | sign-off | met |
| Router violations, both levels | 0 | 0 and 0 | sign-off | met |
| LVS, both levels | pass | pass | sign-off | met |
| Timing exceptions match paths | every exception matches | 32 of 32 match | sign-off | met |
| Sign-off of the top, all three modes | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 checks | run 019 | met |
| Top clock insertion, the top's registers, SS | (figure) | 532 ps mean for clk_core, 623 ps for hclk (sign-off); clk_core 472 to 599 ps flat | sign-off, own check | measured |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 17,155 routed | sign-off | under |
| Top cells (estimate 15,000) | planned size | 25,765 routed | sign-off | over: 4,257 of them hold buffers, and the slew buffers into the slices |
| Hold buffers, top | under 8% of cell area | 7.60% (310.3 of 4,085.0 um2) | own count of the routed database | met, thin |
| Slice utilization | 54% | 53.5% routed | own check | met |
| Scan balance, 16 channels | longest within 5% of the mean | 1,908 to 1,909 shift cycles (0.05%) | own check | met |
| Stitch wire | under 10% of routed signal wire | slice 3.76%, top 5.57% | own check | met |
| Top channels | at most 12 um | 8.64 um | own check | met |
| SLVT share | at most 25% | slice 0.5%, top 0.8%, flat 0.6% | own check | met |
| Clock skew, flat through both levels | at most 100 ps | 126.7 ps at SS, 85.2 ps at FF over 28,842 registers (latest in the south strip) | own check | open |
| Flat timing through both levels | at least 0 | setup +22.7 ps at SS; hold at FF -27.4 ps on 658 endpoints and at SS -23.8 ps on 121 (shift SS -41.3 ps), the worst paths starting at input ports, and -5.0 ps across a slice boundary at FF; every loaded driver annotated | own check | open |
| Slice timing views against flat timing | insertion within 5 ps, arcs within 5 to 10 ps | setup, hold, SS clock-to-output and FF insertion within bounds; SS insertion 5.2 ps late on 3 of 16 values; FF clock-to-output 13.0 ps late (the fast view holds the latest paths) | own check | open |
| Macro power counted once | each SRAM's power once | slice met; top 123.42 mW for the eight slices, as their runs give | own check | met |
| Scan shift through every channel, netlists | every flop in place | slice 2 of 2, top 16 of 16 channels | own check | met |
| BIST on the final netlists, 3 stuck macros | passes, names each stuck macro | clean run passes on all 40 macros; slice 7 way 4, slice 5 way 2 and slice 0 way 0 each named by their own fail bit (18 of 18 items) | own check | met |
| Hand-off views (`make views` output) | built from the final layout | both levels built from run 019's layout: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC per mode (each read back with equal port slack), scan channel file, TAP map | run 019 | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL of both levels,
the reference model and the self-checking testbench, the constraints of all
three modes for both levels, the sign-off of both levels (SIGNOFF PASS in
run 019, with nothing pending), the top's power grid, IR drop, DRC and LVS,
its timing exceptions, setup, hold, slew and port skew in every mode, the
count of the slices' power in the top, BIST and scan shift on the final
netlists, and the production test hand-off documents
(`doc/production_test.rst`: TAP instruction map, BIST sequence, scan
channel file).

Open, each an own check that fails in run 019:

- Flat clock skew through both levels is 126.7 ps at SS (at most 100); FF
  passes at 85.2 ps. The south strip's registers are latest (598.8 ps) and
  the slices' earliest (472.1 ps). Run 018 read the routed top at the route
  stage and after the ECO: the ECO's full route does not move the south
  strip, and the skew is set at the tree stage, whose estimate put the
  slices' flops 35 ps later and the south strip 22 to 25 ps earlier than
  routing did. The earlier attempts were the tree's redesign from the
  registers' positions (run 010), the trunks (runs 012 and 013) and the
  routing allowances of the shift clocks (runs 015 and 016); the next is a
  tree stage that balances on the routed figures.
- Flat hold through both levels misses at FF by -27.4 ps on 658 endpoints
  and at SS by -23.8 ps on 121 (shift at SS -41.3 ps). The 20 worst paths
  that the flat run writes for each mode and corner all start at input
  ports, which the top's sign-off times as passing; how many of the other
  failing endpoints start inside the block was not counted. The port budgets count
  from the mean clock arrival of the registers, and a flat session, which
  has no database to name the hardened blocks, takes the mean over every
  register, the slices' included. Its reference registers in run 019
  (`u_slice_5/u_insert/g_queue[5].entry_q[29]` at FF,
  `u_slice_6/u_stash/g_entry[6].key_q[31]` at SS) stand 35.2 ps and
  57.4 ps earlier than the top's own (`u_core_ctrl/g_shadow[2].way_seed[64]`),
  more than every port miss. The flat check itself was not changed.
- Hold across a slice boundary is -5.0 ps at FF in flat timing, which the
  top's sign-off does not see, since the slice's fast view states the
  clock-to-output of the latest paths (13.0 ps later than the earliest,
  `write_timing_model` writes one delay for both). The slow view's
  insertion is 5.2 ps late on 3 of 16 values against a bound of 5 ps. A
  fast view written from the earliest paths would change the top from its
  synthesis on, and was not tried.
- Top hold passes with 1.1 ps to spare, and top hold buffers are 7.60% of
  cell area, under the 8% limit with little to spare. The top's tree stage
  is not exactly repeatable at 8 threads (909 hold buffers in run 019, 908
  from the same inputs in run 016), and the full route in the ECO moved hold
  by 4.2 to 7.4 ps, which the hold trims after it take back.
- Two slice mutants (the BIST mode compare, survivors 1 and 95) survive;
  runs 011 and 016 explain why no port sequence that the interface allows
  shows them.
- CI took 38 minutes on the release commit `fb4f9de`, against an aim of 20.

The figures in this README come from run 019, the design, flow and checks
of commit `e80a1b7`.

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
Results go under `build/`. The release bars of the sign-off command run as
`signoff run signoff/hj_slice.toml --release --out build/signoff/release_hj_slice`
and the same for `hj_top`, after `make signoff`.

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
