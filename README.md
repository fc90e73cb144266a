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

Figures come from commit `f0a46c6` unless the row names another run. A
figure that rests on the SRAM's typical-only timing view is an estimate.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Probe rate, sustained, 8 lanes | at least 8.0 per cycle | 8.000 | bench `workload` (RTL) | met |
| Probe latency, west pin to east pin | at most 10 cycles, fixed | 6, every row | bench `workload` (RTL) | met |
| Build cycles beyond 2 a row and 3 a displacement | at most 0 | 0 | bench `build` (RTL) | met |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 14,298 placed | runs 001, 002 | a third under; WAYS set to 5 |
| Top cells (estimate 15,000) | planned size | 17,064 synthesized | run 003 | 14% over |
| Slice utilization | 54% | 54.3% sized, 55.4% placed | run 002 | met |
| Slice setup at SS, placed, ideal clocks | within about 5% of 943.3 ps | -4.99 ps | run 002 | met |
| Setup and hold, all modes, SS and FF, routed | slack at least 0 | not run yet | | open |
| SLVT share | at most 25% of cells | 0% placed | run 002 | met so far |
| Clock skew, flat through both levels | at most 100 ps | not run yet | | open |
| Hold buffers | under 8% of cell area | not run yet | | open |
| Static IR drop, sum of both levels | 3% at 1.25 x sustained-probe power | not run yet | | open |
| Scan balance, 16 channels | longest within 5% of the mean | not run yet | | open |
| Stitch wire | under 10% of routed signal wire | not run yet | | open |
| Top channels | at most 12 um | 6.48 um | run 003 | met |
| BIST on the final netlist | passes, names a stuck macro | RTL only (bench `bist_fail`) | | open |
| Sign-off, both levels, all three modes | SIGNOFF PASS | not run yet | | open |

## What is closed and what is open

Closed: the specification (`doc/`), the full RTL of both levels, the
reference model and the self-checking testbench, the constraints of all
three modes for both levels, and the flow through placement of the slice and
the floorplan of the top, on a floorplan designed from the data flow.

Open:

- The testbench's `reset_core` run fails on the RTL: a BIST start made 0 to 10
  core cycles before a core reset still runs after the reset. It is listed in
  `signoff/pending`.
- Clock trees, routing, GDS, the hand-off views and a full sign-off run have
  not been done at either level, so no timing, power, IR-drop or layout check
  of sign-off has run yet, and the design is not signed off.
- Coverage is not yet held to its bars in CI.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the reference model and its case files, parses the documents, runs
the testbench at both levels and the mutants through the sign-off tool,
builds the slice through placement and the top through its floorplan, checks
both floorplans against their targets, and runs the sign-off tool's early
checks at both levels. Individual stages are `make slice-synth`,
`slice-floorplan`, `slice-global-place`, `slice-place`, `slice-abstract`,
`top-synth` and `top-floorplan`; each is redone only when the content of its
inputs changes. Results go under `build/`.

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
