Verification plan
=================

The block is verified at the top level by one self-checking testbench
(``tb/hj_tb.sv``, module ``hj_tb``). It drives ``hj_top`` only through its
ports, as the Interface specification describes them, and it is written from
that specification, independently of the RTL. Every result, register read and
TAP shift is checked against the reference model (``model/hj_model.py``),
which implements the table format, the hashes and the insert order of the
Interface specification. ``model/gen_cases.py`` writes the seeds, rows and
expected results from the model into ``tests/cases/``, where the testbench
reads them.

The slice is not tested on its own. Sign-off judges it where it stands in the
top's testbench (instance ``dut.u_slice_0``), and its power comes from the
top's sustained-probe workload. Every simulation uses the project's own model
of ``fakeram_256x64``, because the kit's model ORs writes into the array.

A run is chosen with ``+test=NAME``. It stops at the first mismatch and prints
what it expected and what it saw. Flops start from random values before the
first reset, so no run depends on a power-on state. Every reset in a run lasts
exactly its minimum length from the Interface specification (section
*Resets*), so the bench tests the shortest reset that the specification
allows.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 13 67 20

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Seeds are written, a table is built, and then every lane offers a probe
       in every cycle for at least 2,000 cycles, about half of them hits. Every
       result is checked, every latency must be exactly 6 cycles and no ready
       may fall. The counters are read through a snapshot. The run prints
       ``probe_rate`` and ``probe_latency`` and its activity is the
       sustained-probe workload for power and IR drop.
     - R15, rate and latency goals
   * - ``build``
     - First, more wrong-phase rows than there are credits are sent on lane 0
       in BUILD. Then a build with lane 0 valid held high fills the table far
       enough to force displacement chains, stash entries and an overflow.
       Ready must never be high without a credit, the counters must match the
       model and every key is then probed on all eight lanes. The run prints
       ``build_extra_cycles``. Seeds are always written before the build.
     - R13, R14, R16
   * - ``duplicate``
     - A build forces a key into the stash, and the same key then arrives again
       with a new payload. The same is done for a key that sits in a way, and
       for two rows with the same key back to back. A probe must return the
       newest payload, as a single hit, on every lane.
     - R4
   * - ``phase``
     - A phase request is made at every cycle offset against live traffic on
       all lanes, for BUILD to PROBE, PROBE to BUILD, PROBE to CLEAR, PROBE to
       IDLE and for the phase that is already current. No accepted row may be
       lost or changed, no row may be accepted on the switching edge, and the
       switch must come within 40 cycles. Requests are also made during CLEAR
       and during BIST, and must wait until CLEAR, or the CLEAR after BIST, has
       finished, with every old key missing afterwards. ``PHASE_STATUS`` is
       read in every ``hclk`` cycle from BIST to IDLE, and must never show a
       phase that the core did not pass through, nor drop ``REQ_PENDING``
       before it shows the new phase.
     - R1, C1, C3
   * - ``ahb``
     - Every register is read after reset, and ``ID`` and ``CONFIG`` are
       checked. Every
       ERROR case of the Interface specification is tried (size, alignment,
       unmapped and read-only addresses, a phase code above 3, a request or a
       snapshot while one is pending), and each must give the two-cycle ERROR
       response and have no effect. OKAY transfers, back to back, must have no
       wait state. A snapshot taken during traffic must match the model's
       counters in a single cycle.
     - Register map, access rules
   * - ``seeds``
     - Seed writes are made in every cycle around a CLEAR request, from before
       the ``PHASE_REQ`` write to after its acknowledge. Each must get OKAY or
       ERROR exactly as the Interface specification states, and seeds must read
       back as written. After the CLEAR, every lane must return the same
       result for the same key, as the model computes it with the written
       seeds.
     - R2, R13
   * - ``tap``
     - ``trst_n`` is pulsed with ``tck`` stopped and IDCODE is shifted out
       from the first ``tck`` edge after the release. Capture-IR, BYPASS,
       unused codes and ``tdo_en`` are checked, and ``tdo`` must change only on
       the falling edge. The ``BIST`` instruction is then held for twice the
       run time. ``PHASE_STATUS`` must show BIST exactly once, and a single
       read of ``BIST_STATUS`` must show done, not running and no fail.
     - R5, R6, C4
   * - ``bist_fail``
     - One macro model is given a stuck-at bit. After a BIST run,
       ``BIST_STATUS`` must name exactly that macro, the fail bits must read 0
       while done is 0, and a second start must clear and set them again.
     - R7
   * - ``reset_core``
     - ``rst_core_n`` is asserted alone, during PROBE and BUILD traffic and in
       every cycle of the phase, status, snapshot and BIST start handshakes.
       During the
       reset no lane may be ready, core-side writes must get ERROR and
       ``CORE_RESET`` must read 1. A request in progress must be dropped, a
       running BIST abandoned, and the core must run CLEAR and reach IDLE. A
       build after the reset without new seed writes must use the old seeds.
       Counter registers must read either the old snapshot or a whole new one.
       A phase request is made in the first ``hclk`` cycle after
       ``CORE_RESET`` falls.
     - R2, R3, C2
   * - ``reset_ahb``
     - ``hresetn`` is asserted alone, during traffic and in every cycle of each
       handshake.
       The core must keep its phase and its table, and probes must keep
       hitting. A request in progress must be carried out or dropped, never
       corrupted, and the core must deliver its phase again. An AHB write and
       a read in the first ``hclk`` cycle after the release must be taken.
     - R2, R3, R5, C2, C3
   * - ``reset_tap``
     - ``trst_n`` is asserted alone, with ``tck`` running and stopped, in every
       cycle of the BIST start crossing and during a run. A start that has not
       reached the core must be carried out once or dropped, and a running BIST
       must finish and report as usual. IDCODE is read straight after the
       release.
     - R3, R5
   * - ``reset_all``
     - The three resets are asserted together from random flop values and
       released together and in each order. The block must then come up as
       after power on, through the automatic CLEAR, seed writes, a CLEAR
       request, a build, probes and a BIST run.
     - R3

Figures
-------

The testbench prints these lines, and sign-off holds them to the top's goals.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Line
     - Figure
     - Bound
     - Measured
   * - ``FIGURE probe_rate X``
     - In ``workload``, the smaller of the accepted probes per cycle (first to
       last acceptance) and the results per cycle (first to last result)
     - At least 8.0
     - Not run yet
   * - ``FIGURE probe_latency X``
     - Cycles from the west pins to the east pins, the same for every row
     - At most 10
     - Not run yet
   * - ``FIGURE build_extra_cycles X``
     - In ``build`` with lane 0 valid held high, in steady state (from the
       first acceptance that waited for a credit to the last), the measured
       cycles less 2 for each row and 3 for each displacement of the rows
       inserted in that window
     - At most 0
     - Not run yet

Sign-off
--------

The installed ``signoff`` command judges both levels with
``signoff/hj_slice.toml`` and ``signoff/hj_top.toml``. It runs the testbench on
the RTL and the netlists, coverage and mutants, equivalence, clock domain
crossings, timing in every mode at the slow and fast corners, the electrical
rules, the layout, the power grid and static IR drop, and DRC and LVS. CI runs
the lock, design and bench checks on every landing, and ``signoff run
--early`` on each level. Mutants are added from the first landing whose
testbench passes, and coverage from RTL freeze. ``make signoff`` rebuilds both
levels from a clean checkout and runs every check. These sign-off results cover
review findings:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Check
     - Covers
     - Result
   * - Setup and hold of ``tdo`` and ``tdo_en`` in ``func`` and ``bist``
     - R8
     - Not run yet
   * - Slice power, with 2.0 mW for each macro in the instance power report
     - R9
     - Not run yet
   * - Top static IR drop from the checkerboard bump sources
     - R10
     - Not run yet
   * - Cell count of each level after the first synthesis
     - R11
     - Not run yet
   * - Hold in ``shift`` at FF across the slice boundary
     - R12
     - Not run yet

Project checks
--------------

The project's own scripts cover what the ``signoff`` command does not measure.
They run in ``make signoff`` after sign-off, except the floorplan check, which
runs in CI after global placement.

.. list-table::
   :header-rows: 1
   :widths: 24 52 12 12

   * - Check
     - What it checks
     - Covers
     - Result
   * - Scan shift simulation
     - Shifts a pattern through each of the 16 channels of the final
       netlists in ``shift`` and checks every bit at ``scan_out`` after the
       expected number of cycles, including the ``SDFL`` flops of ``tdo`` and
       the lockup latches. Reports each chain's length against the 5% balance
       limit.
     - R8, R12
     - Not run yet
   * - Four-state reset simulation
     - A short Icarus run from unknown state through the three resets. No
       control output (``ing*_ready``, ``egr*_valid``, ``hreadyout``,
       ``hresp``, ``tdo_en``) may be unknown after reset.
     - R7
     - Not run yet
   * - BIST netlist simulation
     - Runs March C- through the TAP on the final netlists of both levels, once
       clean and once with a stuck-at bit in one macro, which must be named.
     - R6, R7
     - Not run yet
   * - Flat timing
     - Times the top with the slice netlists in place, in every mode and
       corner, including the slice port budgets and the core skew of 100 ps
       through both levels.
     - R12
     - Not run yet
   * - Targets
     - SLVT share (at most 25% of cells), hold buffers (under 8% of cell
       area), scan balance (within 5%), stitch wire (under 10% of signal wire)
       and cell counts against 21,000 and 15,000.
     - R11
     - Not run yet
   * - Floorplan
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers.
     - Floorplan
     - Not run yet
