018: the ECO's slew margin measured against its own full route
===============================================================

Run 017 left the top's sign-off with one miss: slew over 0.32 ns on 4 slice
inputs at SS (worst 0.349 ns at ``u_slice_0/build_key[18]``). Run 018 read
the routed top of run 017 at three points (the route stage's extraction, the
ECO's placement estimate and the sign-off's extraction) to find where the
ECO's slew repair lost those pins, changed the ECO stage, and reran the
top's ECO and final stages at 8 threads on the unchanged slice (commits
``8961340``, ``6d1a89b`` and ``d93f7dc``).

Diagnosis
---------

The ECO finds its slew misses on the route stage's extraction, with a fifth
of the limit to spare (256 ps), repairs them, and then routes every net
again. At the route stage the 4 pins were under that margin, so the repair
did not touch their nets; the full route raised them over the limit:

.. code-block:: text

   pin                            route stage   after the full route (sign-off, SS)
   u_slice_0/build_key[18]        247.9 ps      348.6 ps
   u_slice_0/cfg_seed_addr[2]     241.2 ps      334.4 ps
   u_slice_0/cfg_seed_data[31]    235.5 ps      330.2 ps
   u_slice_7/build_payload[9]     229.9 ps      320.2 ps

Across the 595 pins of the top with more than 220 ps at the route stage, the
full route changed slew by a factor of 0.91 at the median, 1.35 at the 99th
percentile and 1.41 at most. Nets that stay under the limit after a full
route must therefore start under 320 / 1.41 = 227 ps, and the margin became
30% (224 ps).

The repair then rebuilds the nets with buffers that it sizes on the
placement estimate. For ``net1518`` (the net of ``u_slice_0/build_key[18]``,
in the 12 um west strip beside the slices), the estimate on M3 and M4 gave
26.8 fF and 220 ps where the extraction gave 36.7 fF, 6.0 kohm and 347 ps.
The extraction of the crowded strip reads about 38.5 ohm/um and
0.235 fF/um over the estimate's 156 um, against 28.2 ohm/um and
0.172 fF/um for M3 and M4. With those figures the estimate of the 1,448 slice
inputs came within 11% of the extraction at the 99th percentile of the pins
over 150 ps, so the repair now estimates the nets that it rebuilds with
them.

The flat skew at SS (125.2 ps in run 017) was read the same way, from the
route stage's extraction to the sign-off's, by the mean clock arrival at
each unit's registers:

.. code-block:: text

   unit            registers   route stage   after the ECO
   u_core_ctrl       1412        580.6 ps      580.2 ps   (latest 598.5 / 598.0)
   u_counters         626        577.6 ps      576.5 ps
   u_ingress          539        540.0 ps      539.9 ps
   u_build_bcast      117        538.1 ps      538.1 ps
   u_egress           520        516.7 ps      568.1 ps

The ECO's full route does not move the south strip: its latest registers
stand at 598 ps at the route stage already, while the slices' registers lie
between 473 and 536 ps. Only the east strip moves, by the two delay cells
that the ECO's shift session puts in front of each east tap. The skew is
set at the tree stage. There the estimate gave the top's registers a mean
of 555.5 ps and the slices' flops 539.3 ps at SS (the views' insertion of
243.9 ps inside), and the two were balanced to within 16 ps. Once routed,
the slices' flops came to a mean of 504 ps, 35 ps earlier than estimated,
and the south strip's registers to 577 to 580 ps, 22 to 25 ps later, so
that the two ends lie 125 ps apart. This run does not change the tree.

Changes and the run
-------------------

``flow/hj_top/eco_route.tcl`` now repairs slew with ``-slew_margin 30`` and
estimates rebuilt nets with ``set_wire_rc -signal -resistance 0.0385
-capacitance 0.235``. Capacitance keeps its margin of a fifth, and setup and
hold repair still estimate on M6 and M7. The first attempt (commit
``8961340``, the wire RC alone) was stopped once its log showed that the
repair found the same 218 nets as in run 017: the repair finds its nets on
the route stage's extraction, so the estimate only sizes the buffers. With
the margin, the ECO found 369 nets and the full route ended clean:

.. code-block:: text

   ECO, after the shift session: 72 slew, capacitance and fanout violators
   [INFO RSZ-0034] Found 369 slew violations.                 (218 in run 017)
   [INFO RSZ-0038] Inserted 449 buffers in 363 nets.          (208 in 216)
   [INFO RSZ-0032] Inserted 57 hold buffers.
   ECO: 514 cells added or resized in func
   [INFO DRT-0199]   Number of violations = 11898.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -35.31                                     (the ECO's extraction, before the trim)

The trim then stopped with a segmentation fault in
``sta::Properties::getProperty(PathEnd*)``: it read the next path after a
cell swap had updated the timing and freed the path objects. In run 017
every swap came from the first path that it read, so no freed path was
read again.
Commit ``d93f7dc`` takes every endpoint and driver pin by name before the
first swap. Run alone on the stopped stage's database and extraction, and
then in the rerun of the whole ECO stage, the trim moved the five repeaters
and the AND gate of the two 600 um nets from ``u_core_ctrl`` and
``u_bist_ctrl`` to SLVT:

.. code-block:: text

   worst slack max 11.19
   worst slack min 0.80
   Trim: 25772 cells, 4086.0 um2, 8 macros 96745.9 um2
     SLVT      212    0.8%

The ECO stage took 1,366 s. The top's sign-off (the slice's of run 016
standing for the ``levels`` check), at commit ``2a5b2b3``, with the slew row
removed from ``signoff/pending``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed      slew/func/SS: 0 pins over; worst u_core_ctrl/_6973_/B 0.2934 ns (at most 0.32)
   PASS  slack        57 of 57 items passed      setup/func/SS: 0.011186 ns, u_slice_6/bist_done to u_bist_ctrl/done_in[6]
                                                 hold/shift/FF: 0.000778 ns, u_ahb_regs/g_seed[29].seed_word[16] to u_core_ctrl/g_shadow[3].way_seed[176]
   PASS  ir           2 of 2 items passed        drop/VSS: 1.0544 % (at most 1.8), 6.64 mV at u_slice_7
   SIGNOFF PASS hj_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Run 017
     - Run 018
   * - Slew over 0.32 ns, SS
     - 4 pins, worst 0.349 ns
     - none, worst 0.293 ns
   * - Setup, worst, SS
     - +17.9 ps
     - +11.2 ps
   * - Hold, worst (shift, FF)
     - +1.0 ps
     - +0.8 ps
   * - Cells, cell area
     - 25,531, 4,024.3 um2
     - 25,772, 4,086.0 um2
   * - Power, sustained-probe window
     - 135.4 mW
     - 135.6 mW
   * - Static IR drop, worst rail
     - 1.05%
     - 1.05%
   * - Verdict
     - FAIL (slew; stale slack row)
     - PASS

Hold passes with less than 1 ps to spare at FF in ``func`` and ``shift``.
