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

The routed top (run 020, right, north up), 179.6 x 714.2 um: the eight slices
in one column with 8.64 um channels, the ingress registers and broadcast in
the west strip, the egress registers in the east strip and the AHB slave,
counters, phase control, TAP and scan ports in the south strip. Each slice
(`doc/images/hj_slice_routed.png`) is 155.5 x 77.8 um with its five SRAMs
along the north edge. The top's static drop map after the clock tree is
`doc/images/hj_top_ir_drop.png` (run 012's grid, own analysis).

## Status

Both levels are signed off and every one of the project's own checks
passes. Run 020, `make signoff` of commit `ad5f5eb` in a fresh clone on an
empty build folder (its record gives the two fast-forwards of the top's ECO
scripts, which reran only the top's ECO and final stages), gives SIGNOFF
PASS for `hj_slice` (28 checks) and for `hj_top` (29 checks) in all three
modes (func, bist, shift), nothing pending, and `own-checks passed`: flat
timing through both levels, the slice's timing views against flat timing,
flat clock skew (70.7 ps at SS, 56.3 ps at FF) and every other own target.
The sign-off command's release bars (`--release`) were not run on run 020.

Release 1.0 (tag `v1.0`, commit `fb4f9de`, the design, flow and checks of
`e80a1b7`, run 019) passed both sign-offs and left three own checks open;
`doc/release.rst` is its release note. Run 020 changed the slice's timing
views, the top's clock tree and ECO, and the flat check's constraints, and
its layout and hand-off views replace run 019's. No release has been cut
from it.

Since run 020 the testbench and the flow have changed, and no `make
signoff` of the current commit has been run, so the figures below are still
run 020's. Release 1.1 is to be cut from one such run.

- Runs 021 and 022: the reset sweeps, a second BIST run and tests for three
  mutant survivors (testbench only; the RTL is unchanged). Every run passes
  at RTL and on run 020's netlists.
- Run 023: the flow repeats exactly (two builds of commit `dec9355` from
  empty build folders agree at every stage of both levels), every session
  of the flow reads the port budgets as the sign-off does, and CI's bench
  compiles in about a tenth of the time. Build A of run 023 passed every
  sign-off check of both levels but the two that a run without `--record`
  fails. Build D (build A's top with the ECO of `e0cdd70`) passed the
  sign-off's timing checks with top hold +3.7 ps, setup +14.3 ps and the
  worst slew 0.290 ns. The project's own checks were not run on build D.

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

Every figure comes from run 020 (`make signoff` of commit `ad5f5eb` in a
fresh clone: the sign-off of both levels and the own checks), unless the
row names another run. The slice's tree stage in run 020 differs from run
019's in the orientation of one cell (`hold3303`), and its sign-off figures
are run 019's. Figures that rest on the SRAM's typical-only timing view are
estimates.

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
| Sign-off of the slice, all three modes | SIGNOFF PASS | PASS, 28 checks (run 020); `--release` PASS, 29 checks (run 019) | run 020 | met |
| Top setup, all modes | at least 0 | +10.2 ps at SS (`u_ingress/lane_build` into `ready_q[0]`) | sign-off | met |
| Top hold, all modes | at least 0 | +1.2 ps at FF (`hwdata[11]` into a seed word), shift +1.2 ps | sign-off | met, thin |
| Port skew at clk_core's port registers | at most 47 ps | top 36.5 ps at SS and 28.4 ps at FF, slice 21.6 and 22.7 ps | sign-off | met |
| Slew | at most 0.32 ns | slice met; top worst 0.316 ns at SS (`u_slice_7/build_payload[22]`) | sign-off | met, thin (1 pin over before the ECO's slew session, run 020) |
| Top static IR drop | 1.8% (top share) | 1.05% (6.64 mV, VSS), worst of both rails, slice power included | sign-off | met |
| Static IR drop, sum of both levels | 2.4% at the sustained-probe power | 1.56% (0.506% + 1.054%) | own check | met |
| Block power, sustained-probe window | (figure) | 135.4 mW, the eight slices at 15.43 mW each included | sign-off | measured |
| DRC, both levels | no class beyond a stock block's | slice met; top met | sign-off | met |
| Router violations, both levels | 0 | 0 and 0 | sign-off | met |
| LVS, both levels | pass | pass | sign-off | met |
| Timing exceptions match paths | every exception matches | 32 of 32 match | sign-off | met |
| Sign-off of the top, all three modes | SIGNOFF PASS | PASS, 29 checks (run 020); `--release` PASS, 30 checks (run 019, not run on run 020) | run 020 | met |
| Top clock insertion, the top's registers, SS | (figure) | 504 ps mean for clk_core at its port registers (sign-off); clk_core 500 to 571 ps flat, the slices' flops included | sign-off, own check | measured |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 17,155 routed | sign-off | under |
| Top cells (estimate 15,000) | planned size | 24,908 routed | sign-off | over: 3,422 of them hold buffers, and the slew buffers into the slices |
| Hold buffers, top | under 8% of cell area | 6.20% (249.5 of 4,023.4 um2) | own count of the routed database | met |
| Slice utilization | 54% | 53.5% routed | own check | met |
| Scan balance, 16 channels | longest within 5% of the mean | 1,908 to 1,909 shift cycles (0.05%) | own check | met |
| Stitch wire | under 10% of routed signal wire | slice 3.76%, top 5.58% | own check | met |
| Top channels | at most 12 um | 8.64 um | own check | met |
| SLVT share | at most 25% | slice 0.5%, top 1.0%, flat 0.6% | own check | met |
| Clock skew, flat through both levels | at most 100 ps | 70.7 ps at SS, 56.3 ps at FF over 28,842 registers (126.7 and 85.2 ps in run 019) | own check | met |
| Flat timing through both levels | at least 0 | every mode: setup +10.2 ps at SS, hold +1.2 ps at FF and +16.0 ps at SS; across a slice boundary setup +18.3 ps, hold +11.5 ps at FF (-5.0 ps in run 019); every loaded driver annotated | own check | met |
| Slice timing views against flat timing | insertion within 5 ps, arcs within 5 to 10 ps | every arc within its bound; worst SS insertion +4.8 ps, FF clock-to-output +3.6 ps (run 019: 5.2 and 13.0 ps) | own check | met, insertion thin |
| Macro power counted once | each SRAM's power once | slice met; top 123.42 mW for the eight slices, as their runs give | own check | met |
| Scan shift through every channel, netlists | every flop in place | slice 2 of 2, top 16 of 16 channels | own check | met |
| BIST on the final netlists, 3 stuck macros | passes, names each stuck macro | clean run passes on all 40 macros; slice 7 way 4, slice 5 way 2 and slice 0 way 0 each named by their own fail bit (18 of 18 items) | own check | met |
| Hand-off views (`make views` output) | built from the final layout | both levels built from run 020's layout: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC per mode (each read back with equal port slack, resolved with ungated sequential cells), scan channel file, TAP map | run 020 | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL of both levels,
the reference model and the self-checking testbench, the constraints of all
three modes for both levels, the sign-off of both levels (SIGNOFF PASS in
run 020, with nothing pending), the top's power grid, IR drop, DRC and LVS,
its timing exceptions, setup, hold, slew and port skew in every mode, the
count of the slices' power in the top, flat timing and flat clock skew
through both levels, the slice's timing views against flat timing, BIST and
scan shift on the final netlists, and the production test hand-off
documents (`doc/production_test.rst`: TAP instruction map, BIST sequence,
scan channel file).

Closed in run 020 (its record, `runs/020-views-references-tree.rst`, has the
readings, the causes and the before-and-after figures):

- Flat hold at the input ports: the flat check took its port references
  from a mean over every register, the slices' included, and the hand-off
  copies read the kit's gated Liberty, under which the registers behind a
  clock gate carry no clock in shift. The flat check now reads the top's
  standalone constraints resolved one corner at a time with ungated cells,
  whose registers are the sign-off's at every mode and corner.
- Hold across a slice boundary: the slice's fast view now holds the
  earliest clock-to-output (the tool writes the latest), so the top's
  sign-off and repair see the boundary paths as flat timing does.
- The slow view's insertion: the views' clock transition comes from the
  routed top's slews (run 019) instead of run 013's.
- Flat clock skew: the slices' branch now aims their latest flop after the
  top's register mean by the drift that routing showed in run 019, which
  centres the slices' registers in the top's.

Closed in runs 021 to 023, without a complete `make signoff` yet:

- The reset cases that the Verification plan listed as not done, each now
  checked by a run (section *What the testbench does not do* lists what is
  left), a second BIST run that clears and sets the fail bits, and tests
  that catch the top's mutants 5 and 26.
- Builds that repeat exactly: the mirroring step runs in a session of its
  own (`flow/mirror.tcl`), and the top is rebuilt when what it reads of the
  slice changes. `scripts/stage_digests.py` compares two build folders.
  The top's shift sessions read the ungated Liberty through the shared
  `scripts/ungated_liberty.tcl`.
- Port budgets: the flow's sessions move every port delay by the offset
  between the register that a two-corner session picks and the sign-off's,
  so the repairs and trims see the sign-off's port paths (the same slack
  as sign-off at the paths compared on run 023's layout).
- CI's time: each test of the bench in a fork of its own, so the bench
  compiles in about 50 s instead of 450 s. CI passed on commit `b5abb20` in
  9.7 minutes (a fresh clone with an empty HOME, the machine otherwise
  idle), against 32 minutes on `0f5cdda` and an aim of 20.

Open and thin:

- Top hold passes by 1.2 ps at `hwdata[11]` in run 020. Run 023's build D
  gives +3.7 ps (`ing1_key[15]`), with hold met before the trims in every
  mode (shift +0.5 ps), but it is not yet a `make signoff` run.
- Top setup passes by 10.2 ps in run 020 (14.3 ps in build D), and the worst
  top slew is 0.316 ns against 0.32 ns (0.290 ns in build D, where the ECO
  works to 300 ps).
- Flat clock skew rose from 70.7 to 85.1 ps at SS in run 023's build A
  (within 100 ps), and hold across a slice boundary from +11.5 to +6.0 ps.
- The slow view's insertion is within 5 ps by 0.2 ps (`u_slice_4`); about
  3 ps of it is the pin-to-first-cell wire that the flat check cannot read
  (Integration notes, section *Timing views*).
- The slice's draws leave survivors 1, 95, 96 and 107 and the top's leaves
  93. The Verification plan (section *Surviving mutants*) explains why no
  port sequence that the interface allows shows any of the five.
- Two whole builds were compared at commit `dec9355`; the flow's later
  commits were checked for repeatability on the top's tree stage alone.
- `signoff run --release` was not run on run 020's layout, and release 1.1
  is not cut.

The figures in this README come from run 020, the design, flow and checks
of commit `ad5f5eb`, unless they name run 023 (commits `dec9355`,
`0c23404` and `e0cdd70`).

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the reference model and its case files, parses the documents,
checks that the top's RTL uses every copy of another domain's reset only as a
reset, runs the testbench at both levels with the mutants and coverage through the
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
project's own checks (`make own-checks`: reset uses in the RTL, scan shift
simulation, four-state reset simulation, flat timing, BIST on the final netlists and the targets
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
