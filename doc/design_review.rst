Design review
=============

The plan of the block was reviewed against its requirements before any RTL was
written. Each finding below comes with a case that fails, worked through the
plan step by step, and the specification was fixed as the table says. Findings
R1 to R16 come from that review, and C1 to C4 from a second reading of the
plan. D1 and D2 were found in the RTL and constraints of the laid-out design,
and their fix went through a new layout of the top. A later change to the
architecture is reviewed in the same way and added here.

Two changes came after the review, both inside the plan's limits. ``WAYS`` was
set to 5, the value in the accepted range of 3 to 5 nearest the slice estimate
(run 001), so each slice holds five SRAMs and the block 40. The top's channels
were widened from the planned 4 um to 6.48 um, under the 12 um limit, so that
the M8 straps lie over every slice's supply pins (run 003). The figures in the
table are those of the design as built.

The last column names the testbench run (see the Verification plan), the flow
run or the check that covers each finding. Their results are kept with the run
records and in the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Ready is a register, so a row can be accepted on the edge where the
       phase changes, and a late build row or probe then corrupts the SRAMs or
       leaves one copy stale.
     - Serious
     - A phase change first lowers every ready, drains the pipelines (and in
       BUILD the queues and engines), then switches all slices in one cycle.
     - Run ``phase``
   * - R2
     - Seed writes that land during the copy, or a seed bus that reaches slices
       in different cycles, give the slices different seeds, so one lane misses
       a key that another hits.
     - Serious
     - Seed writes get ERROR from the CLEAR request to its acknowledge and
       outside IDLE. The core copies them once into a shadow and broadcasts it
       to all slices in one cycle. Seeds and shadow have no reset.
     - Run ``seeds``. Runs ``reset_core`` and ``reset_ahb`` assert
       ``rst_core_n`` and ``hresetn`` in every cycle of a CLEAR request and
       its seed load, and the table must then hash with the old shadow or
       the new seeds on every lane. ``reset_ahb`` also reads the seeds back
       after ``hresetn``. No run resets a domain during the automatic CLEAR's
       seed load after BIST.
   * - R3
     - A toggle request after a one-sided reset makes a phantom request, and a
       3-bit phase code through level synchronizers can be read as a third
       phase.
     - Serious
     - Requests use four-phase handshakes, and multi-bit values are held and
       captured once. Each reset is synchronized into the other domains,
       core-side registers give ERROR during a core reset, and the minimum
       reset lengths cover a handshake.
     - Runs ``reset_core``, ``reset_ahb`` and ``reset_tap`` assert each
       reset in every cycle of the phase request, the snapshot, the BIST
       start and the status delivery that it can hit, ``trst_n`` with
       ``tck`` running and stopped. ``reset_all`` releases the three resets
       in each of the six orders after a random scan load. Random flop
       values reach only the final netlist at gate level, since RTL and the
       synthesized netlist have no scan chains. ``rst_core_n`` and
       ``hresetn`` are also swept over a PROBE request made from BUILD, whose
       drain waits for the inserts. No reset is swept over a request for
       IDLE or one made in IDLE. The reset-use check (``reset_uses.py``)
       proves on the RTL that no copy of another domain's reset reaches a
       flop as data.
   * - R4
     - A key stashed after 32 displacements is not found by a later insert of
       the same key, which is then written to a way as well, so a probe
       returns the wrong payload.
     - Serious
     - The insert's read cycle also compares the key with the stash, and a
       match overwrites the stash payload.
     - Run ``duplicate``
   * - R5
     - A synchronized ``hresetn`` loses an AHB transfer in the first cycles
       after the release, and a synchronous ``trst_n`` does nothing while
       ``tck`` is stopped.
     - Serious
     - ``hresetn`` is timed as an AHB input and used directly. The TAP
       controller and instruction register are reset asynchronously.
     - Runs ``reset_ahb`` (transfers in the first cycle after ``hresetn``),
       ``tap`` (TRST with ``tck`` stopped) and ``reset_tap``
   * - R6
     - A BIST start that is a level reruns March C- whenever the core returns
       to IDLE, so a fixed-time tester pattern can miss done and fail a good
       part.
     - Serious
     - Each Update-IR of ``BIST`` starts exactly one run, and done and fail
       stay set until the next start.
     - Run ``tap`` and the BIST netlist simulation
   * - R7
     - The kit's SRAM model ORs writes and starts unknown, so BIST and the
       four-state simulation fail every macro.
     - Serious
     - The project has its own model of ``fakeram_256x64`` (overwrite, unknown
       on a disabled read, optional stuck-at bit) and uses it in every
       simulation.
     - Run ``bist_fail``, the BIST netlist simulation and the four-state
       reset simulation
   * - R8
     - TDO is launched on the falling edge, so a 10 ns output delay taken from
       the rising edge leaves about -0.7 ns at SS, and an all-SDFH design has
       no falling-edge scan flop for it.
     - Serious
     - The ``tdo`` and ``tdo_en`` output delay is referenced to the falling
       edge. Their flops are ``SDFL``, placed at the head of their chain.
     - Sign-off timing of ``tdo`` in ``func`` and ``bist``, and the scan shift
       simulation
   * - R9
     - The kit's SRAM Liberty already gives about 2.85 mW per macro and
       sign-off adds the 2.0 mW on top, so each macro counts 4.85 mW and both
       IR shares are judged on about 114 mW (40 macros) of power that does not
       exist.
     - Serious
     - Sign-off gets a run-time copy of that Liberty with its power groups
       removed and the timing unchanged.
     - Slice power run (2.0 mW for each macro in the instance power report,
       read by the project's targets script)
   * - R10
     - Bumps at 50 um pitch for each rail give twice the feed points of the
       one 50 um array that the package has, so the top's IR drop would pass
       on a feed that does not exist.
     - Serious
     - One 50 um array over the block, VDD and VSS in a checkerboard, given to
       sign-off as the power sources.
     - Top IR run with the sources that the project's bump script writes
   * - R11
     - The cell ceilings of 42,000 and 30,000 let sign-off's size check pass at
       three times the planned sizes.
     - Serious
     - No change. The ceiling is twice the estimate on purpose, because
       synthesis settings alone move the count by half. ``WAYS`` and the
       project's own count against 21,000 and 15,000 hold the size.
     - Runs 001 to 003 (cell count of each level and the choice of
       ``WAYS``)
   * - R12
     - A lockup latch at the slice entry on the slice's clock closes on the
       same edge as the top's launch and adds no hold margin in ``shift``.
     - Minor
     - The entry latch is in the top on the launching clock, and the exit
       latch in the slice.
     - Sign-off hold in ``shift`` at FF and the project's flat timing across
       the slice boundary
   * - R13
     - Seed registers that reset to zero hash every key to address 0, so a
       table built with them holds only ``WAYS`` + 8 keys.
     - Minor
     - Covered by R2. Seeds have no reset and are undefined until written.
     - Run ``seeds`` (a table of 960 rows built on written seeds)
   * - R14
     - If every lane 0 handshake takes a credit, rows dropped for a wrong phase
       bit never return theirs, and lane 0 ready stays low for the rest of
       BUILD.
     - Minor
     - Only rows that pass the phase check take a credit.
     - Run ``phase`` (24 wrong-phase rows on lane 0 in BUILD, then a build at
       the full rate)
   * - R15
     - A probe rate taken from the first acceptance to the last result is
       8N / (N + 6), below 8.0 for any finite run.
     - Minor
     - The figure is the smaller of the acceptance rate and the result rate,
       each over its own span.
     - Run ``workload``
   * - R16
     - A build overhead goal of 1% lets the engine lose one cycle in every 50
       rows.
     - Minor
     - The figure is ``build_extra_cycles`` in steady state, at most 0.
     - Run ``build``
   * - C1
     - A phase request during CLEAR or BIST cuts it short and leaves old
       entries valid.
     - Serious
     - A request waits until CLEAR, or the CLEAR after BIST, has finished.
     - Run ``phase``
   * - C2
     - A reset of one domain changes the phase code or the counter snapshot
       while the other domain captures it.
     - Serious
     - The phase code and the held snapshot have no reset and are loaded only
       while their handshake is idle and the sender is out of reset, or, for
       the phase code, while the core is in reset.
     - Runs ``reset_core`` and ``reset_ahb``
   * - C3
     - The phase status, crossing to ``hclk`` through plain synchronizers, can
       read as IDLE on the way from BIST to CLEAR.
     - Serious
     - The status is a held value with its own four-phase handshake, started
       by the core after every change. A phase request is acknowledged only
       after its phase has been delivered.
     - Every phase request of the testbench checks that ``REQ_PENDING`` falls
       only with the new phase shown. Run ``tap`` reads ``PHASE_STATUS`` in
       every ``hclk`` cycle from the BIST start to IDLE and allows only IDLE,
       BIST, CLEAR and IDLE in that order. Runs ``reset_core`` and
       ``reset_ahb`` assert their reset in every cycle of the delivery of
       IDLE after a CLEAR while reading it in every cycle, and ``reset_ahb``
       checks that the phase is delivered again, also when ``hresetn`` hits
       the delivery of BIST or of the CLEAR after it. ``rst_core_n`` is not
       swept over the delivery of the CLEAR after BIST, and no reset over
       the delivery of a flag change.
   * - C4
     - A TAP reset through a synchronizer ignores the first two ``tck`` edges
       after ``trst_n`` is released.
     - Serious
     - ``trst_n`` resets the controller, the instruction register and the BIST
       start flop asynchronously and directly. ``tms`` is high at the release,
       and recovery and removal are timed against ``tck``.
     - Runs ``tap`` and ``reset_tap``
   * - D1
     - BIST ends with a stuck bit in one macro, and ``rst_core_n`` is
       asserted in the ``tck`` cycle before a Capture-DR of
       ``BIST_STATUS``. The core clears done and the fail flags on its next
       edge, the TAP's synchronized done is still 1, and the capture reads
       done 1 with the failing macro's bit at 0, a false pass.
     - Serious
     - A core reset clears done and running but not the fail flags, which
       change only at a start (done masked) and as done rises. In ``tck``
       the core reset passes an ``hj_sync``, and every TAP flop takes it from
       there, on one edge.
     - Run ``bist_fail`` sweeps the reset over that ``tck`` cycle
   * - D2
     - ``rst_core_n`` asserts within the setup and hold window of the
       ``hclk`` edge that ends a seed, ``SNAPSHOT`` or ``PHASE_REQ`` write.
       ``hreadyout``, ``hresp``, the seed write enables, the snapshot start
       and the phase code each take the asynchronous copy of the reset on
       their own, which can give a one-cycle ERROR, a seed written under
       ERROR, or OKAY with nothing written.
     - Serious
     - In ``hclk`` the copy passes an ``hj_sync``, and every flop that answers
       a transfer or holds the phase status takes it from there. The copy
       itself is only the synchronous reset of the handshakes' flops.
       ``CORE_RESET`` rises and falls two edges later than before.
     - No simulation shows it. The own check ``reset_uses.py`` proves, on
       the RTL, that each copy of another domain's reset reaches flops only as
       the synchronous reset of a handshake's flops (or of four named flops
       that take it alone) or as a synchronizer's input. On the RTL before
       the fix it names ``hreadyout``, ``hresp``, ``seed_write`` and the
       TAP's flops.
