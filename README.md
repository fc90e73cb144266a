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

![Routed hj_slice](doc/images/hj_slice_routed.png)

The routed slice (run 004), 149 x 74.5 um: five SRAMs along the north edge in
facing pairs with the address muxes and hold buffers in the channels between
them, the probe pipeline in the band below, lanes in on the west edge and
results out on the east edge.

## Targets and results

Figures on the RTL come from commit `8467fff`; layout figures name their run
in `runs/`. A figure that rests on the SRAM's typical-only timing view is an
estimate. Sign-off has not yet run on any layout, so no layout figure here is
signed off.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Probe rate, sustained, 8 lanes | at least 8.0 per cycle | 8.000 | bench `workload` (RTL) | met |
| Probe latency, west pin to east pin | at most 10 cycles, fixed | 6, every row | bench `workload` (RTL) | met |
| Build cycles beyond 2 a row and 3 a displacement | at most 0 | 0 | bench `build` (RTL) | met |
| Testbench, 12 runs, both levels | all pass | 12 of 12 | sign-off `bench` (RTL) | met |
| Mutants caught, top / slice | 26 of 30 and 14 of 20 | top passes; slice 27 of 30 and 17 of 20 | sign-off `mutants` (RTL) | met |
| Coverage, lines and branches | 90% | passes at both levels | sign-off `coverage` (RTL) | met |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 14,298 placed | runs 001, 002 | a third under; WAYS set to 5 |
| Top cells (estimate 15,000) | planned size | 17,064 synthesized | run 003 | 14% over |
| Slice setup at SS, placed, ideal clocks | within about 5% of 943.3 ps | -4.99 ps | run 002 | met |
| Slice setup / hold, all modes, SS and FF, sign-off extraction | at least 0 | +21.4 ps / +2.8 ps | run 006 | met (slice) |
| Slice sign-off (whole run) | SIGNOFF PASS | FAIL: 24 checks pass; ir, gatesim (`bist_fail` on netlists), structure, record fail | run 006 | open |
| Slice static IR drop | 0.6% (slice share) | 1.88% VSS, 0.78% VDD | run 006 | open |
| Slice clock skew | (flat target 100 ps) | 35.5 ps in the slice | run 006 | met in the slice |
| Slice utilization | 54% | 54.3% at the floorplan, 58.6% routed | runs 002, 004 | open: 4.6 points over when routed |
| SLVT share | at most 25% of cells | 0.5% | run 004 | met (slice) |
| Hold buffers | under 8% of cell area | slice 2,533 buffers, 6.9% | run 004 | met (slice); top open |
| Scan balance, 16 channels | longest within 5% of the mean | slice segments 1,594 and 1,593; top channels within 0.04% on a trial placement | stitcher | open until the top is placed |
| Stitch wire | under 10% of routed signal wire | slice 6.1%; top 8.8% at a trial placement | run 004, stitcher | met (slice); top open |
| Top channels | at most 12 um | 6.48 um | run 003 | met |
| Clock skew, flat through both levels | at most 100 ps | not run yet | | open |
| Static IR drop, sum of both levels | 3% at 1.25 x sustained-probe power | not run yet | | open |
| BIST on the final netlist | passes, names a stuck macro | passes on the RTL and on synthesized netlists | own script | open for final netlists |
| Sign-off of the top, all three modes | SIGNOFF PASS | not run yet | | open |

## What is closed and what is open

Closed: the specification (`doc/`), the full RTL of both levels, the
reference model and the self-checking testbench (all twelve runs pass, and
the mutant and coverage bars are met at both levels), the constraints of all
three modes for both levels, the flow through placement of the slice on a
floorplan designed from the data flow, the top's synthesis and floorplan, and
the sign-off tool's early checks of both levels' constraints.

Open:

- The slice is routed and its first whole sign-off run (run 006) passes 24
  checks, timing, DRC and LVS among them, but fails static IR drop (1.88%
  against 0.6%), the netlist run of `bist_fail` (the SRAM model does not find
  the renamed macro), structure (`test_mode` unread, now listed) and record.
  Its utilization ends 4.6 points over 54%. Each miss is in
  `signoff/pending`.
- The top has not been placed, given its clock tree or routed, so there is no
  top GDS, no flat timing and no IR-drop figure, and the hand-off views are
  not built.
- The project's own checks exist under `scripts/` and are run by
  `make own-checks`; most of them need the final databases and fail until
  they exist.
- The design is not signed off.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the reference model and its case files, parses the documents, runs
the testbench at both levels and the mutants through the sign-off tool,
builds the slice through placement and the top's synthesized netlist, checks
the slice's floorplan against its targets, and runs the sign-off tool's early
checks at both levels. Individual stages are `make slice-synth`,
`slice-floorplan`, `slice-global-place`, `slice-stitch`, `slice-place`,
`slice-cts`, `slice-global-route`, `slice-route`, `slice-final` and
`slice-abstract`, and the same for the top (`top-synth` and so on); each is
redone only when the content of its inputs changes. `make own-checks` runs
the project's own checks of the targets that sign-off does not measure. Results go under `build/`.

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
