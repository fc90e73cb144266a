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

The routed top (run 024, right, north up), 179.6 x 714.2 um: the eight slices
in one column with 8.64 um channels, the ingress registers and broadcast in
the west strip, the egress registers in the east strip and the AHB slave,
counters, phase control, TAP and scan ports in the south strip. Each slice
(`doc/images/hj_slice_routed.png`, run 024) is 155.5 x 77.8 um with its five
SRAMs along the north edge. The top's static drop map after the clock tree is
`doc/images/hj_top_ir_drop.png` (run 012's grid, own analysis).

## Status

Run 024 signs off the design with the fix of design review D1 and D2: a
core reset no longer reaches the AHB slave's and the TAP's decisions
through its asynchronous copy, and a read of `BIST_STATUS` across a core
reset no longer shows a false pass. `make signoff` of commit `8a64423`
gives SIGNOFF PASS for `hj_slice` (28 checks) and for `hj_top` (29 checks)
in all three modes (func, bist, shift), nothing pending, and every one of the project's own checks passes
(`own-checks passed`, `make signoff passed`, 95 minutes at 12 sign-off cores).
The run was not one pass from a fresh clone: the slice was built once in a
clone of `5fdfa0e` (its inputs have not changed since), the top was built
from synthesis at `6541cc8`, its ECO and final stages again after the ECO's
slew session was fixed (`36ea811`), and the sign-off ran at `8a64423`. Its
record, `runs/024-core-reset-crossings.rst`, gives each step. The sign-off
command's release bars (`--release`) were not run on run 024. CI passed
on commit `3bdc036`, which adds a check to the bench's run `reset_core`,
from a fresh clone with an empty HOME in 18 minutes, beside no other run.

Release 1.0 (tag `v1.0`, commit `fb4f9de`, run 019) is the last release,
and its note is `doc/release.rst`. It has the faults of D1 and D2. Run 020
was signed off as well and left no own check open; runs 021 to 023 changed
the testbench and the flow; run 024 changed the top's RTL and layout, and
its layout replaces run 020's. No release has been cut from it.

## RTL freeze

The RTL was frozen at commit `729d6d5`. Two changes followed. At commit
`dfd086e` the IDCODE's JEDEC manufacturer code became a parameter of
`hj_top` (`TAP_MANUFACTURER_ID`, default 0) for chip integration to set; at
the default the IDCODE is 0x1484_A001 as before, and an equivalence check of
the TAP before and after proved every point. At commit `94e8955` (with the
synchronizers' names of `a399885`) the top's `hj_ahb_regs`, `hj_tap`,
`hj_core_ctrl` and `hj_bist_ctrl` changed for D1 and D2, and the top was laid
out again from the changed RTL, so no ECO script or patch serves the change.
The slice's RTL is unchanged. `CORE_RESET` now reads 1 from the third
`hclk` edge after `rst_core_n` falls through the fourth after it rises
(Interface specification, section *Resets*). The outlines that 54% slice
utilization gives, for the specification's limits:

| Level | Die | Core |
|---|---|---|
| `hj_slice` | 155.52 x 77.76 um (12,093 um2) | 153.36 x 75.60 um |
| `hj_top` | 179.604 x 714.150 um (128,264 um2) | 177.444 x 711.990 um |

## Targets and results

Every figure comes from run 024 (`make signoff` at commit `8a64423`: the
sign-off of both levels and the own checks). Figures that rest on the
SRAM's typical-only timing view are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Probe rate, sustained, 8 lanes | at least 8.0 per cycle | 8.000 | sign-off `bench` | met |
| Probe latency, west pin to east pin | at most 10 cycles, fixed | 6, every row | sign-off `bench` | met |
| Build cycles beyond 2 a row and 3 a displacement | at most 0 | 0 | sign-off `bench` | met |
| Testbench, both levels | all pass | slice 15 of 15, top 17 of 17 items; gate level 24 of 24 at each level | sign-off `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% | slice 99.3% and 99.2%, top 98.7% and 96.8% | sign-off `coverage` | met |
| Mutants caught | the mutants check's bar | passes at both levels; slice 29 of 30 (control 17 of 20), top 30 of 30 (control 19 of 20) | sign-off `mutants` | met; survivors listed |
| Slice setup / hold, all modes, SS, TT and FF, extracted | at least 0 | +37.6 ps / +2.3 ps | sign-off | met |
| Slice static IR drop | 0.6% (slice share) | 0.51% (3.19 mV) | sign-off | met |
| Slice power, sustained-probe window | (figure) | 15.44 mW | sign-off | measured |
| Sign-off of the slice, all three modes | SIGNOFF PASS | PASS, 28 checks | run 024 | met |
| Top setup, all modes | at least 0 | +12.8 ps at SS (`haddr[2]` into `u_ahb_regs/hrdata[11]`) | sign-off | met |
| Top hold, all modes | at least 0 | +2.2 ps at FF (`u_ingress/lane_key[144]` into the `SI` of `lane_key[104]`), shift +2.2 ps | sign-off | met, thin |
| Port skew at clk_core's port registers | at most 47 ps | top 42.4 ps at SS and 33.6 ps at FF, slice 23.0 ps | sign-off | met |
| Slew | at most 0.32 ns | slice met; top worst 0.297 ns at SS (`u_slice_0/cfg_seed_data[22]`) | sign-off | met |
| Top static IR drop | 1.8% (top share) | 1.05% (6.65 mV), worst of both rails, slice power included | sign-off | met |
| Static IR drop, sum of both levels | 2.4% at the sustained-probe power | 1.56% (0.506% + 1.055%) | own check | met |
| Block power, sustained-probe window | (figure) | 135.4 mW, the eight slices at 15.44 mW each included | sign-off | measured |
| DRC, both levels | no class beyond a stock block's | slice met; top met | sign-off | met |
| Router violations, both levels | 0 | 0 and 0 | sign-off | met |
| LVS, both levels | pass | pass | sign-off | met |
| Timing exceptions match paths | every exception matches | 32 of 32 match | sign-off | met |
| Sign-off of the top, all three modes | SIGNOFF PASS | PASS, 29 checks | run 024 | met |
| Top clock insertion, the top's registers, SS | (figure) | 505.5 ps mean for clk_core at its port registers (sign-off); clk_core 496 to 579 ps flat, the slices' flops included | sign-off, own check | measured |
| Slice cells (estimate 21,000) | planned size | 13,935 synthesized, 17,134 routed | sign-off | under |
| Top cells (estimate 15,000) | planned size | 25,375 routed | sign-off | over: 4,266 of them hold buffers, and the slew buffers into the slices |
| Hold buffers, top | under 8% of cell area | 7.74% (311.0 of 4,018.8 um2) | own count of the routed database | met, thin |
| Slice utilization | 54% | 53.5% routed | own check | met |
| Scan balance, 16 channels | longest within 5% of the mean | 1,908 to 1,909 shift cycles (0.05%) | own check | met |
| Stitch wire | under 10% of routed signal wire | slice 3.75%, top 5.47% | own check | met |
| Top channels | at most 12 um | 8.64 um | own check | met |
| SLVT share | at most 25% | slice 0.6%, top 0.9%, flat 0.6% | own check | met |
| Clock skew, flat through both levels | at most 100 ps | 82.5 ps at SS, 66.8 ps at FF over 28,843 registers | own check | met |
| Flat timing through both levels | at least 0 | every mode: setup +12.8 ps at SS, hold +2.1 ps at FF and +15.7 ps at SS; across a slice boundary setup +21.8 ps, hold +4.4 ps at FF | own check | met, thin |
| Slice timing views against flat timing | insertion within 5 ps, arcs within 5 to 10 ps | every arc within its bound; worst SS insertion +4.1 ps, FF clock-to-output +3.6 ps | own check | met, insertion thin |
| Macro power counted once | each SRAM's power once | slice met; top 123.49 mW for the eight slices, as their runs give | own check | met |
| Copies of another domain's reset used only as resets | none used as data | none, in the top's RTL | own check (`reset_uses.py`) | met |
| Scan shift through every channel, netlists | every flop in place | slice 2 of 2, top 16 of 16 channels | own check | met |
| BIST on the final netlists, 3 stuck macros | passes, names each stuck macro | clean run passes on all 40 macros; slice 7 way 4, slice 5 way 2 and slice 0 way 0 each named by their own fail bit (18 of 18 items) | own check | met |
| Hand-off views (`make views` output) | built from the final layout | both levels written from run 024's layout by `scripts/views.py`, the step of `make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC per mode, scan channel file, TAP map | run 024 | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL of both levels,
the reference model and the self-checking testbench, the constraints of all
three modes for both levels, the sign-off of both levels (SIGNOFF PASS in
run 024, with nothing pending), the top's power grid, IR drop, DRC and LVS,
its timing exceptions, setup, hold, slew and port skew in every mode, the
count of the slices' power in the top, flat timing and flat clock skew
through both levels, the slice's timing views against flat timing, BIST and
scan shift on the final netlists, and the production test hand-off
documents (`doc/production_test.rst`: TAP instruction map, BIST sequence,
scan channel file).

Closed in run 024 (its record, `runs/024-core-reset-crossings.rst`, has the
failing cases, the fix and the runs):

- Design review D1: a capture of `BIST_STATUS` across a core reset gave
  done 1 with a failing macro's fail bit at 0. The fail flags now survive a
  core reset, and the TAP takes the core reset through a synchronizer of its
  own. Run `bist_fail` sweeps the reset over the `tck` cycle before the
  capture; it fails on the RTL before the fix at every one of 16 leads.
- Design review D2: the AHB slave's response, seed write enables, snapshot
  start and phase code each took the core reset's asynchronous copy. They
  now take it through one synchronizer, and `CORE_RESET` follows two `hclk`
  edges later at each end. No simulation shows this case; the new own check
  `scripts/reset_uses.py` (in CI and `make own-checks`) proves on the RTL
  that every copy of another domain's reset reaches flops only as a
  handshake's synchronous reset or a synchronizer's input, and it names the
  old RTL's decision flops.
- The ECO's slew session put a buffer whose halfway point fell inside a
  slice next to its load; it now goes into the side strip that the net runs
  through. Top slew is 0.297 ns (0.316 ns in run 020).
- The testbench's record of the core reset took the falling edge of an
  all-ones start for a second reset, which failed every gate-level run from
  that start.
- The Interface specification, Production test document and Integration
  notes say what the register and port tables left open (unnamed bits,
  `SNAPSHOT` valid, `PHASE_REQ` refusals, the status while `STATUS_VALID` is
  0, egress outputs without a result, slower clocks) and how a core reset
  clears the BIST status.

Closed after run 024: `reset_core` reads done and running in
`BIST_STATUS` after each of its 128 core resets around a BIST start, which
must read 0. The broadcast register's BIST start without its reset value, a
fault that passed every run before, fails it at the two resets whose first
edge meets the start (Verification plan, section *Reset checks seen to
fail*). Run 024's sign-off ran the bench before this check was added.

Open and thin:

- Top hold passes by 2.2 ps at FF (a scan `SI` path in `u_ingress`), flat
  hold by 2.1 ps and across a slice boundary by 4.4 ps; top setup by 12.8
  ps at SS. Top hold buffers are 7.74% of cell area against 8% (6.20% in
  run 020), and port skew at clk_core's port registers is 42.4 ps against
  47 ps.
- The slow view's insertion is within 5 ps by 0.9 ps (`u_slice_3`); about
  3 ps of it is the pin-to-first-cell wire that the flat check cannot read
  (Integration notes, section *Timing views*).
- The slice's draws leave survivors 1, 95, 96 and 107 and the top's leaves
  93. The Verification plan (section *Surviving mutants*) explains why no
  port sequence that the interface allows shows any of the five.
- The seed write that `reset_core` makes inside the window of `CORE_RESET`
  comes outside IDLE, where it would get ERROR anyway, so that check cannot
  fail (Verification plan, section *What the testbench does not do*, with
  the other reset cases left).
- Which of `reset_core`'s resets meet the BIST start in the broadcast
  register depends on the phase of `tck` against `clk_core`; no check shows
  that one still does after a change of the bench's timing.
- `reset_uses.py` reads each flop alone and the RTL, not the netlist, and
  the core's own reset is not checked.
- Run 024 was not one `make signoff` pass from a fresh clone, and the two
  builds compared for repeatability are run 023's at `dec9355`.
- `signoff run --release` was not run on run 024, and no release has been
  cut from it.

The figures in this README come from run 024, the design, flow and checks
of commit `8a64423`.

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
