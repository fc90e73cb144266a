013: the south strip on a trunk of its own
==========================================

Run 012's routed tree clocked the two southern west taps and the south-west
tap 120 ps after the others. The west trunk served the south strip too, and
its binary split fed those two west taps from a buffer in the south strip and
back up the strip; the detour was balanced at placement and came out late
once routed. Commit ``2571916`` gives the south strip's taps a trunk of their
own, so that the west trunk runs down its strip alone. Run 013 rebuilt the
top from its tree stage on run 012's placement, in a separate build folder,
at 8 threads, and ran its sign-off in full with ``--record``.

.. code-block:: text

   Clock balance, round 1: registers 530.1 / 287.4 ps, block flops 530.5 / 309.6 ps at SS / FF (230.5 / 145.8 ps inside), 0 cells before the blocks, 0 before the registers
   Clock arrival at 5085 pins: 277.9 to 10451.2 ps, middle 90% 500.8 to 558.8 ps    (global route)
   Clock arrival at 5085 pins: 279.8 to 10437.6 ps, middle 90% 482.7 to 561.2 ps    (routed)

Sign-off of the top (the slack, clocks and electrical items):

.. code-block:: text

   fail setup/func/SS: -0.011664 ns (at least 0), u_slice_7/ins_dequeue to u_core_ctrl/ins_q[39]$_SDFF_PN0_/D; 1 of 11563 endpoints miss
   fail hold/func/FF: -0.021884 ns (at least 0), u_egress/egr_payload[0]$_DFF_P_/QN to u_core_ctrl/ins_q[10]$_SDFF_PN0_/SI; 2 of 10265 endpoints miss
   fail hold/shift/FF: -0.052447 ns (at least 0), u_ahb_regs/g_seed[28].seed_word[6]$_DFF_P_/QN to u_core_ctrl/g_shadow[3].way_seed[134]$_DFF_P_/D; 1288 of 11556 endpoints miss
   fail port_skew/func/SS/clk_core: 0.056203 ns (at most 0.047165), u_egress/egr_payload[121]$_DFF_P_/CLK at 0.4441, mean 0.5003; 195 of 1065 port registers over
   fail slew/func/SS: 13 pins over; worst u_bist_ctrl/_566_/B 0.5218 ns (at most 0.32)

The IR drop, DRC and exceptions checks failed only on their pending rows,
which run 012 had already shown to be closed; the rows are removed from
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Run 009
     - Run 012
     - Run 013
   * - Setup, worst, SS
     - -99.3 ps
     - met
     - -11.7 ps (1 endpoint)
   * - Hold in func, FF
     - -38.0 ps
     - -37.3 ps (183 endpoints)
     - -21.9 ps (2 endpoints)
   * - Hold at the egress pins, FF
     - -8.0 ps (213 pins)
     - met
     - met
   * - Hold in shift, FF
     - -336.7 ps (flat, own check)
     - -67.7 ps (1,464 endpoints)
     - -52.4 ps (1,288 endpoints)
   * - Hold in shift, SS
     - -474.0 ps (1,309 endpoints)
     - -56.8 ps (1,063 endpoints)
     - -24.3 ps (505 endpoints)
   * - Port skew at clk_core's port registers, SS
     - 77 ps
     - 78.6 ps
     - 56.2 ps (TT and FF pass)
   * - Slew over 0.32 ns, SS
     - 18 pins
     - 19 pins
     - 13 pins
   * - Static IR drop, worst rail
     - 4.73%
     - 0.70%
     - passes
   * - DRC beyond a stock block's classes
     - M6.W.2, V7.M7.EN.1
     - none
     - none
   * - Hold buffers, share of cell area
     - 8.41%
     - 7.02%
     - 5.68%

What is left
------------

Shift hold is now the largest miss. The flow delays hclk's root to the mean
arrival of clk_core's registers and repairs shift hold at placement, but
the endpoints are clk_core's gated shadow registers, whose taps came later
than that mean once routed, while hclk's seed registers came earlier. A
shift-mode hold repair on the routed database (an ECO round with the shift
constraints) would close it; it was not written in this session. The
single setup path runs from slice 7's output across the column to the south
strip. Port skew at SS comes from the egress taps, 56 ps before the mean.
Slew needs the ECO stage to repair on the routed database; the version that
does so left router markers on run 009's database and is not in the flow.

Own checks and views
--------------------

``make own-checks`` ran on run 013's sign-off outputs (and run 012's slice
sign-off, the same slice GDS):

.. code-block:: text

   PASS  skew/SS: 95.6 ps over 28842 registers (25512 in the slices), ... (at most 100 ps)
   PASS  skew/FF: 67.8 ps over 28842 registers (25512 in the slices), ... (at most 100 ps)
   PASS  hold_buffers/hj_top: 2968 buffers named ^hold\d+$, 216.4 of 3810.6 um2, 5.68% (under 8%)
   PASS  ir_drop/sum: 0.506% + 0.680% = 1.186% at the sustained-probe power (at most 2.4%, which is 3% at 1.25 times that power)
   PASS  stitch_wire/hj_top: 21158 of 355500 um routed signal wire, 5.95% over 5089 scan nets, ...
   FAIL  func/SS/setup: worst slack -27.6 ps, total -242.3 ps, 21 of 67307 endpoints failing, worst across a slice boundary -27.6 ps
   FAIL  shift/FF/hold: worst slack -52.4 ps, total -44606.9 ps, 1507 of 67298 endpoints failing, worst across a slice boundary 21.6 ps
   FAIL  SS/setup_rising: 2816 values, 2784 more than 10 ps off; worst -166.5 ps at u_slice_7/cfg_seed_data[7] fall (Liberty -34.2, flat 132.2)
   FAIL  macro_power/hj_top: macro power 0.0000 mW against 8 slices x 15.4278 mW of the slice's run + 0.0000 mW of their own Liberty = 123.4224 mW; 0 SRAMs outside the slices

BIST through the TAP on the final netlists passed all 18 items: the clean
run with no fail bit among the 40 macros, and the stuck bits in slice 7 way
4, slice 5 way 2 and slice 0 way 0 each named by its own bit. The scan shift
simulation passed at the slice (2 channels) and ran at the top.

``make views`` first wrote the slice's views and the scan channel file,
then stopped on the top:

.. code-block:: text

   views: hj_top FAILED: build/views/handoff/hj_top/hj_top_func.sdc times 3 ports differently from its source, first tdi

The standalone SDC had dropped the timer setting that enables preset and
clear arcs (``set ::sta_preset_clear_arcs_enabled 1``, added for the trst_n
bound in commit ``67ac388``), since the resolver evaluates every ``set``
without writing it. It now keeps that one kind of line, a timer setting, and
the check of leftover Tcl in a copy allows exactly that form. Rerun on the
same layout, every view of both levels was written and each standalone SDC
read back with the same port slack as its source:

.. code-block:: text

   views: hj_top written to build/views/handoff/hj_top
   views: scan channels written to build/views/handoff/scan_channels.txt

The scan shift simulation passed on every channel (slice 2 of 2, top 16 of
16).
