Release 1.0
===========

Release 1.0 of Lynchet-HJ is the design, flow and checks of commit
``e80a1b7``; the release commit carries the tag ``v1.0`` and adds only
records and documents to it. CI passed on the release commit from a fresh
clone with an empty HOME in 38 minutes. Its figures come from run 019,
``make signoff`` in a fresh clone on an empty build folder (the run's record
gives the two fast-forwards of its ECO scripts, which reran only the top's
ECO and final stages), and from ``signoff run --release`` on both levels in
that clone.

What is in it
-------------

* RTL of ``hj_top`` and ``hj_slice`` (frozen at commit ``729d6d5``, with the
  IDCODE manufacturer parameter added at ``dfd086e``), the reference model,
  its case files and the self-checking testbench.
* Constraints of the three modes (``func``, ``bist``, ``shift``) for both
  levels, and the stand-alone constraints that ``make views`` resolves from
  them.
* The flow (``flow/``): synthesis settings, floorplans, power grids, scan
  swap and stitch, the top's clock tree and shift clocking, routing, the
  ECO stage with its shift session, repairs, full route, extraction and
  threshold-voltage trims, the final stage and the slice's timing views.
* The sign-off configurations (``signoff/``), the project's own checks
  (``scripts/``) and the records of every run that decided something
  (``runs/``).
* The hand-off views that ``make views`` writes: GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF and stand-alone SDC for each mode, of both levels;
  the scan channel definition; the TAP instruction map.
* The documents: Specification, Interface specification, Verification plan,
  Integration notes, Production test and the design review table.

Figures
-------

Both levels pass their sign-off in all three modes (``func``, ``bist``,
``shift``), with nothing pending (run 019):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hj_slice``
     - ``hj_top``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``--release`` verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, worst, SS
     - +14.5 ps
     - +26.4 ps
   * - Hold, worst, FF
     - +2.8 ps
     - +1.1 ps
   * - Slew, worst, SS (limit 0.32 ns)
     - met
     - 0.289 ns
   * - Static IR drop, worst rail (share)
     - 0.51% (0.6%)
     - 1.05% (1.8%)
   * - Power, sustained-probe window
     - 15.43 mW
     - 135.6 mW, the slices included
   * - Cells routed, utilization
     - 17,155, 53.5%
     - 25,765, 80.1%
   * - Mutants caught (control)
     - 29 of 30 (17 of 20)
     - 28 of 30 (19 of 20)

The probe rate is 8 rows a cycle and the latency 6 cycles on every row.
The sum of both levels' IR drop is 1.56% against 2.4%; BIST through the TAP
on the final netlists names each of three stuck macros; scan shift passes
through all 16 channels. The README's table gives every target with its
figure.

Open items
----------

Three of the project's own checks fail, each listed in the README with its
cause and the attempts made:

* Flat clock skew at SS is 126.7 ps against 100 ps (85.2 ps at FF), set at
  the top's tree stage, whose estimate put the slices' flops later and the
  south strip earlier than routing did.
* Flat hold through both levels misses at input ports (the flat run takes
  its port reference from every register, the slices' included) and by
  5.0 ps across a slice boundary at FF, which the top's sign-off does not see
  because the slice's fast view gives the latest clock-to-output (13.0 ps
  later than the earliest paths).
* The slice's slow view's insertion is 5.2 ps later than flat timing on 3 of
  16 values, against a bound of 5 ps.

Top hold passes with 1.1 ps and the top's hold buffers take 7.60% of its
cell area, under the 8% limit. Two slice mutants of a BIST mode compare
survive, since no port sequence that the interface allows shows them.

How to rebuild
--------------

From a clean checkout, with the tools that the README names:

.. code-block:: text

   make signoff      # both levels to GDS, sign-off of each level, own checks
   make views        # hand-off views into build/views/handoff/
   make ci           # the test command that CI runs

In run 019 the stages from the empty folder to the top's routing took
64 minutes at 8 flow threads, the top's ECO and final stages 23 minutes,
and the sign-off of both levels at 12 processes and the own checks
87 minutes. ``make signoff`` ends with ``make signoff failed: own-checks`` while
the three own checks above fail. Each stage is redone only when the content of its inputs
changes. The top's clock tree stage is not exactly repeatable at 8 threads:
from the same inputs, run 019's shift session inserted 909 hold buffers where
run 016's inserted 908, and the figures after the ECO differed by a few
picoseconds; the hold trims after the ECO's full route take that up.
