021: reset sweeps in the testbench
==================================

The Verification plan listed seven reset cases that no run made. The resets
were swept over a sample of offsets of each handshake (40, 12 and 15 core
cycles for ``rst_core_n``, 24 and 8 ``hclk`` cycles for ``hresetn``, 11 for
``trst_n``), ``reset_all`` released the three resets in one order, and no
run read ``PHASE_STATUS`` in every ``hclk`` cycle. The runs ``reset_core``,
``reset_ahb``, ``reset_tap``, ``reset_all``, ``phase`` and ``tap`` were
rewritten so that each case is checked by a run, inside the twelve runs of
the bench. The RTL was not changed.

What the runs do now
--------------------

Each reset is pulsed at its minimum length, and each sweep first makes the
same request without a reset to find its span. The spans that the RTL runs
printed:

.. code-block:: text

   reset_core: CLEAR request acknowledged 38 core cycles after its OKAY, sweep 0 to 78
   reset_core: 43 requests in the first hclk cycle after CORE_RESET fell
   reset_core: snapshot done 16 core cycles after its OKAY, sweep 0 to 26
   reset_core: 19 of 27 snapshots hit by a core reset were copied
   reset_ahb: BUILD request acknowledged 18 hclk cycles after its OKAY, sweep 0 to 24
   reset_ahb: CLEAR request acknowledged 18 hclk cycles after its OKAY, sweep 0 to 24
   reset_ahb: 24 of 25 CLEAR requests hit by hresetn were carried out
   reset_ahb: IDLE shown in read 135 after a core reset, hresetn at reads 127 to 142
   reset_ahb: snapshot done 6 hclk cycles after its OKAY, sweep 0 to 10
   reset_tap: BIST ran after 126 of 128 resets
   reset_tap: BIST ran after 46 of 48 resets

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Transfer
     - Offsets
   * - ``rst_core_n``
     - CLEAR request and seed load
     - Every core cycle, 0 to 78 after the OKAY (79 resets)
   * - ``rst_core_n``
     - Snapshot
     - Every core cycle, 0 to 26 (27 resets)
   * - ``rst_core_n``
     - BIST start
     - Every core cycle, 0 to 127 after the edge that raises it (128 resets)
   * - ``rst_core_n``
     - Delivery of IDLE
     - Every core cycle, 16 before to 15 after the first read of IDLE (32 resets)
   * - ``hresetn``
     - BUILD request
     - Every ``hclk`` cycle, 0 to 24 (25 resets)
   * - ``hresetn``
     - CLEAR request and seed copy
     - Every ``hclk`` cycle, 0 to 24 (25 resets)
   * - ``hresetn``
     - Delivery of IDLE
     - Every ``hclk`` cycle, reads 127 to 142 (16 resets)
   * - ``hresetn``
     - Snapshot
     - Every ``hclk`` cycle, 0 to 10 (11 resets)
   * - ``trst_n``
     - BIST start, ``tck`` running
     - Every core cycle, 0 to 127 (128 resets)
   * - ``trst_n``
     - BIST start, ``tck`` stopped
     - Every core cycle, 0 to 47 (48 resets)

A table built after a reset cannot show which seeds the slices use, since
every slice inserts and probes with the same seeds and every key is found
under any of them. The first version of the CLEAR sweep compared 8 random
rows with both seed sets, and every reset failed with "the table follows
both seed sets". The sweeps now write seeds of the other kind than the
shadow (low-byte or random) and build six keys with one low byte, which make
a 32-displacement chain under low-byte seeds and none under random ones, so
``DISPLACEMENTS`` tells the two apart.

Run times
---------

Walltimes of the RTL runs from the runs' logs, before (the bench of run 020)
and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Before, s
     - After, s
     - Simulated, before / after
   * - ``workload``
     - 0.22
     - 0.15
     - 4 / 4 us
   * - ``build``
     - 0.12
     - 0.10
     - 2 / 2 us
   * - ``duplicate``
     - 0.23
     - 0.18
     - 5 / 5 us
   * - ``phase``
     - 0.54
     - 0.61
     - 12 / 17 us
   * - ``ahb``
     - 0.07
     - 0.12
     - 2 / 2 us
   * - ``seeds``
     - 0.33
     - 0.32
     - 7 / 7 us
   * - ``tap``
     - 0.98
     - 0.97
     - 26 / 26 us
   * - ``bist_fail``
     - 0.20
     - 0.18
     - 5 / 5 us
   * - ``reset_core``
     - 1.73
     - 5.16
     - 44 / 147 us
   * - ``reset_ahb``
     - 0.13
     - 1.16
     - 4 / 28 us
   * - ``reset_tap``
     - 1.55
     - 3.57
     - 44 / 102 us
   * - ``reset_all``
     - 0.23
     - 1.21
     - 5 / 25 us
   * - All twelve
     - 6.33
     - 13.74
     - 160 / 370 us

Both columns come from one pass of the two bench builds of
``signoff run signoff/hj_top.toml -D slice=rtl --only lock,design,bench``
(before and after), run one after the other on each test while the machine
was loaded (a load average of about 12 on 15 cores). The sign-off run of the
new bench itself passed all 17 bench items, with the twelve runs at 22.3 s
in all under a load average near 25. The simulated time grows from 160 to
370 us, and the RTL runs stay well under the 40 s of the bench's budget.

The slice's configuration (the same twelve runs, judged at
``dut.u_slice_0``) passed its 15 bench items at RTL.

Gate level
----------

``signoff run signoff/hj_top.toml --only gatesim`` on run 020's netlists
passed (``PASS gatesim 24 of 24 items passed, 1611 s`` at ``-j 4``), and so
did the slice's (``PASS gatesim 24 of 24 items passed, 1772 s``, all 48 runs
on each of its netlists). All 48
runs on each netlist pass: the twelve runs from all ones and from three
random starts. On the final netlist the longest runs take 31 to 36 s
(``reset_core``) and 22 to 28 s (``reset_tap``) for each start, against 1.5
and 1.4 s for the old runs on RTL. In ``reset_all`` the scan load leaves the
final netlist's flops at random before each of the six releases, and every
release order settles. The counts vary with the start, since each start
reseeds ``$urandom``: 42 to 46 requests in the first ``hclk`` cycle after
``CORE_RESET`` fell, 24 or 25 of 25 CLEAR requests carried out after
``hresetn``, 15 to 19 snapshots copied, and BIST runs after 125 or 126 of 128
and 45 or 46 of 48 ``trst_n`` pulses. The measured spans moved by one read
at most (the ``hresetn`` snapshot span 8 ``hclk`` cycles there, 6 on RTL),
because the calibration polls ``PHASE_STATUS`` with one read every two
``hclk`` cycles. The margin after each span (6 ``hclk`` or 10 to 40 core
cycles, 4 for the ``hresetn`` snapshot) covers that step.

Checks that failed, and what is not covered
-------------------------------------------

No run found a fault of the design. Every new run passes at RTL, also
started from all ones and from random values (``+verilator+rand+reset+1``
and ``+2``). The mutant bench of the top, rebuilt with the new testbench,
showed the new checks failing on some mutants: the phase walk of ``tap``
(mutants 14, 15, 19, 91, 98, 100, 105), the seed choice by
``DISPLACEMENTS`` in ``reset_core`` (mutant 97), and the BIST status after a
``trst_n`` or a core reset. No mutant of the draw reached the check of the
request in the first ``hclk`` cycle after ``CORE_RESET``, the whole-snapshot
check or the check that no BIST follows a core reset. The mutants that were
tried on those handshakes (1, 15, 16, 18, 19, 91, 101 and 105) fail earlier,
at the first reset or the first request of the run, so these three checks
have not yet been seen to fail on a bad input.

Survivor 93 of the control draw passes all twelve new runs from all ones, as
the mutants check runs them. The Verification plan gives the reason why no
sequence that the Interface specification allows can show it. The top's
mutants check with the new bench (``signoff run signoff/hj_top.toml -D
slice=rtl --only mutants``, 1,116 s at ``-j 4``) passed with the same draw
and the same three survivors as before:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1116 s
   note: survivor 5 (all): rtl/hj_h3_hash.v:21: bit 15 of 'key & column' stuck at 0 ...
   note: survivor 26 (all): rtl/hj_bist.v:111: '!rst_n || start' stuck at 1 ...
   note: survivor 93 (control): rtl/hj_handshake_receiver.v:31: bit 0 of a constant inverted in 'if (!rst_n) begin', ...

That is 28 of 30 over all modules and 19 of 20 in control logic.

The items that remain open are listed in the Verification plan, section
*What the testbench does not do*.

Second part: requests from BUILD and the BIST deliveries
--------------------------------------------------------

Three sweeps that the reset list of the specification implies were still
missing, and are now folded into the existing runs, so the run list stays
at twelve. ``reset_core`` and ``reset_ahb`` each gained a PROBE request made
in BUILD while lane 0 offers a build row in every cycle. The request is
written 16 cycles after the traffic starts, when the eight credits of the
build queue are taken, so the drain has to wait for the inserts. After each
core reset the bench sends the same stream of ``PHASE_STATUS`` reads and
``PHASE_REQ`` writes as in the CLEAR sweep, so the request in the first
``hclk`` cycle after ``CORE_RESET`` is tried there as well.

``reset_ahb`` also gained ``hresetn`` over the delivery of BIST and of the
CLEAR after it. Each of 16 BIST runs takes one reset at the same offset
from each delivery, from 8 reads before to 7 after the read that first
shows the phase, with ``PHASE_STATUS`` read in every ``hclk`` cycle. The
first version checked only the order of the phases. A fault put in to test
it (no forced delivery after ``hresetn``) failed only 4 of the 16 runs,
because the walk was already complete where BIST had been shown once before
the reset. The sweep now also requires BIST to be shown again after the
first reset and CLEAR after the second, and the same fault fails 11 of the
16 runs. In the other 5 the reset ends before BIST reaches ``hclk``, and
BIST is then delivered as a change.
``rst_core_n`` over the BIST delivery was already in ``reset_core``, whose
BIST start sweep runs 128 core cycles past the edge.

The spans that the RTL run printed:

.. code-block:: text

   reset_core: PROBE request from BUILD acknowledged 47 core cycles after its OKAY, sweep 0 to 67
   reset_core: 33 requests in the first hclk cycle after CORE_RESET fell in a build
   reset_ahb: PROBE request from BUILD acknowledged 20 hclk cycles after its OKAY, sweep 0 to 26
   reset_ahb: BIST shown in read 11, CLEAR in read 1230, IDLE in read 1354, hresetn at reads 3 to 18 and 1222 to 1237

No new sweep found a fault of the design. Both also pass in a build of the
bench made by hand, started from all ones and from random values
(``+verilator+rand+reset+1`` and ``+2``).

Checks seen failing on a bad input
----------------------------------

The three checks of ``reset_core`` that no mutant had reached, and the new
redelivery check, were each run against a fault put into the RTL of a
scratch copy made with ``git archive``. No faulty RTL was committed. The
first, third and fourth lines below are from ``signoff run
signoff/hj_top.toml -D slice=rtl --only design,bench`` on the copy (each
``FAIL bench``). The second and fifth are from the bench built by hand with
sign-off's Verilator command at ``-O0``, with ``+max_errors=2000`` for the
fifth.

.. code-block:: text

   PHASE_REQ refused one hclk cycle longer after the core reset:
     fail run/test=reset_core: BENCH FAIL at 58563.710 ns (core cycle 62037): no PHASE_REQ write came in the first hclk cycle after CORE_RESET fell
   phase request sender held in reset two hclk cycles longer:
     BENCH FAIL at 2211.710 ns (core cycle 2343): PHASE_REQ write got OKAY while a request was in progress
   hclk counter copy also reset by the core reset:
     fail run/test=reset_core: BENCH FAIL at 58959.710 ns (core cycle 62457): core reset 0 cycles into a snapshot: PROBES 0 is neither the old copy 136 nor a count of the traffic
   BIST target kept across the core reset:
     fail run/test=reset_core: BENCH FAIL at 70273.710 ns (core cycle 74442): core reset 3 cycles after a BIST start: PHASE_STATUS 00000044 shows BIST after the core reset
     fail run/test=reset_tap: BENCH FAIL at 2897.710 ns (core cycle 3069): trst_n 2 cycles after a BIST start, tck running: PHASE_STATUS 00000044 shows BIST after the core reset
   status word forced out after a core reset only:
     BENCH FAIL ... hresetn at reads 12 and 1231 of a BIST run: BIST not delivered again after the first reset

A fault of the kind first proposed for the snapshot check, the ``hclk``
counter copy loaded in every cycle while the handshake is busy instead of
once at its end, was not seen. ``reset_core`` passed with it (23 of 27
snapshots copied). The core's held snapshot changes in one cycle and does
not change during a core reset, so in RTL every copy taken from it is whole.
The only sign at the ports would be a counter read while ``SNAP_PENDING``
is set, which no run makes, and the Interface specification does not say
which copy such a read shows. This stays open in the Verification plan.

Run times of the second part
----------------------------

Walltimes of the RTL runs of ``signoff run signoff/hj_top.toml -D slice=rtl
--only lock,design,bench``, before (the bench of the first part) and after,
each a sign-off run of its own at a load average of 10 to 16 on 15 cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Before, s
     - After, s
     - Simulated, before / after
   * - ``reset_core``
     - 5.64
     - 7.05
     - 147 / 172 us
   * - ``reset_ahb``
     - 1.13
     - 3.43
     - 28 / 83 us
   * - The other ten
     - 9.01
     - 9.06
     - 195 / 195 us
   * - All twelve
     - 15.78
     - 19.54
     - 370 / 450 us

The 17 BIST runs (one to measure, 16 swept) take 50 us of the 55 us that
``reset_ahb`` gained, because a run cannot be shorter than its 2,560 March
cycles. The top's run passed
all 17 bench items (``PASS bench 17 of 17 items passed, 985 s``, nearly all
of it the compilation), and the slice's all 15 (``PASS bench 15 of 15
items passed, 974 s``).

The top's mutants check with this bench (``signoff run signoff/hj_top.toml
-D slice=rtl --only mutants``) passed with the same draw and survivors as in
the first part, 28 of 30 over all modules and 19 of 20 in control logic
(survivors 5, 26 and 93). It took 1,345 s at ``-j 4`` against 1,116 s for
the first part, while the gate-level check ran beside it.

Gate level of the second part
-----------------------------

``signoff run signoff/hj_top.toml --only gatesim`` on run 020's netlists
passed with this bench (``PASS gatesim 24 of 24 items passed, 2004 s`` at
``-j 4``, beside the mutants check). All 96 runs pass, the twelve runs on
both netlists from all ones and from three random starts. On the final
netlist ``reset_ahb`` now takes 15.0 to 16.4 s for each start and
``reset_core`` 31.8 to 33.4 s. The measured spans were those of RTL but for
one start of the synthesized netlist (seed 3), where the PROBE request from
BUILD met a long displacement chain and was acknowledged after 140 core
cycles, so that sweep ran over 161 offsets and passed. The slice's
gate-level check was not rerun with this bench.
