009: both levels rebuilt, the top's clock taps balanced, and sign-off of both
=============================================================================

Both levels were built again from an empty build folder at 8 threads, with
the flow of commit ``7ab4d49``; the slice's results equal run 007's. The sign-off command then ran in
full on each level with ``--record`` (slice at 4 threads, top at 8).

Top clock tree
--------------

Run 008 left the north bands of both strips 60 to 100 ps away from the mean
clock arrival, and the port paths there missed. The top's tree script now
measures, after the tree builder, the mean late arrival (SS, placement
estimate) below each of the 18 taps and puts delay cells (BUFx4) in front of
the early ones, up to six rounds. The first measurement showed a wider spread
than run 008's report suggested:

.. code-block:: text

   Clock balance, tree, round 1: clkbuf_tap_south_east        628.3 ps,   0.0 ps early, 0 delay cells, 0 added
   Clock balance, tree, round 1: clkbuf_tap_west_4            427.6 ps, 200.7 ps early, 0 delay cells, 10 added
   Clock balance, tree, balanced: clkbuf_tap_west_1           699.2 ps,   0.0 ps early, 6 delay cells, 0 added
   Clock balance, tree, balanced: clkbuf_tap_west_2           678.0 ps,  21.3 ps early, 5 delay cells, 0 added

The south-east tap drives 792 registers, many behind clock gates, and is the
latest; the other taps were raised to it, so the mean insertion delay grew
from about 470 ps to about 690 ps at SS. One delay cell in front of a tap
measured about 25 ps at SS, so the step is now 25 ps.

The slices' branch is then balanced against the registers' mean arrival. That
mean counted the hclk and tck registers too, and read 551 ps against clk_core's
taps at about 690 ps, so the slices would have been clocked 150 ps early. It
now counts clk_core's registers alone:

.. code-block:: text

   Clock balance: registers 686.4 ps, block flops 684.4 ps (216.9 ps inside)

A second balance after global route was tried and is switched off for the top:
its second round read every group 75 ps later than the first, once
legalization had spread the new delay cells in the crowded strips (79.9%
utilization at the tree), and setup fell from -29 to -155 ps at global route.

Scan inputs
-----------

With the taller tree, the ``scan_in`` ports (budget at the mean clock arrival
of clk_core) had 60 ps left for the port wire into the hclk and tck flops that
head some channels, under the crossings' bound of one core cycle. In func and
bist, ``scan_en`` keeps SI from those flops, so their bound is now two core
cycles. A full false path was tried first and dropped: it leaves the pins
unconstrained, which the placement stage's ``check_setup`` rejects.

Top flow figures
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold WNS / TNS (ps, FF)
     - Cells
   * - Clock tree, before repair
     - 0 / 0
     - -72.1 / -28,820
     - \-
   * - Clock tree, repaired (3,107 hold buffers)
     - +14.3 / 0
     - +3.3 / 0
     - 23,708
   * - Global route, before repair
     - -28.7 / -82
     - -1.05 / -4.6
     - \-
   * - Global route, repaired (327 hold buffers)
     - -240.7 / -976
     - -0.81 / -0.81
     - \-
   * - Routed, after the ECO (135 cells to a faster Vt)
     - -99.3 / -259
     - -47.9 / -19,737
     - 25,264

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   ECO: 135 cells to a faster threshold voltage
   Routed: 25264 cells, 3911.7 um2, 8 macros 96745.9 um2

Detailed routing took 14 minutes. The scan channels are as in run 008: 1,907
or 1,908 flops (+0.02% and -0.04% of the mean), 7 lockup latches between
domains.

Sign-off
--------

Slice (``build/signoff/hj_slice``, 58 minutes at 4 threads):

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 3321 s
           fail drop/VSS: 0.63571 % (at most 0.6), 4 mV at clkbuf_macro_g_way_0_u_way_u_sram (45.576, 76.68)
   SIGNOFF OPEN hj_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its recorded figures equal run 007's sign-off: setup +38.8 ps, hold +3.6 ps,
power 15.47 mW over the sustained-probe window, 17,158 cells. Three mutants
survive in the slice (a BIST mode compare, one hash bit, one lockup latch's
clock) within the bar that the mutants check sets; they have no better test
yet.

Top (``build/signoff/hj_top``, at 8 threads), the first checks to report:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 131 s
           fail slew/func/SS: 18 pins over; worst u_core_ctrl/_4304_/B 0.5106 ns (at most 0.32), output1170/A 0.4733 ns (at most 0.32)
   FAIL  slack        38 of 57 items passed, 132 s
           fail setup/func/SS: -0.099337 ns (at least 0), u_scan_entry_11/u_latch/Q to u_slice_5/scan_in[1]; 4 of 11549 endpoints miss, by 0.2558 ns in all
           fail output_setup/func/SS: -0.036813 ns (at least 0), u_ingress/ready_q[1]$_SDFF_PN0_/QN to ing7_ready; 2 of 564 endpoints miss, by 0.04226 ns in all
           fail hold/func/FF: -0.037991 ns (at least 0), u_egress/egr_hit[0]$_SDFF_PN0_/QN to u_counters/hit_in[0]$_SDFF_PN0_/D; 13 of 10251 endpoints miss, by 0.2069 ns in all
           fail output_hold/func/FF: -0.008045 ns (at least 0), u_egress/egr_payload[95]$_DFF_P_/QN to egr3_payload[2]; 213 of 564 endpoints miss, by 0.7976 ns in all

The whole run:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1411 s
           fail drop/VDD: 2.5743 % (at most 1.8), 16.2 mV at u_slice_3 (88.353, 314.337)
           fail drop/VSS: 4.7259 % (at most 1.8), 29.8 mV at clkbuf_3_4_0_clkbuf_tap_south_west_net_regs (37.584, 29.7)
   FAIL  drc          3 of 5 items passed, 2534 s
           fail rule/M6.W.2: 880 of 'Max. vertical width of M6 : 640nm' at (50.17, 9.43) in hj_top, (55.57, 9.43) in hj_top, (49.98, 12.13) in hj_top and 877 more; stock blocks have none
           fail rule/V7.M7.EN.1: 160 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (55.57, 10.21) in hj_top, (50.17, 19.45) in hj_top, (50.17, 10.21) in hj_top and 157 more; stock blocks have none
   SIGNOFF FAIL hj_top (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical, exceptions; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slack check also fails hold in shift at every corner, worst at SS:

.. code-block:: text

   hold/shift/SS: -0.47402 ns (at least 0), u_tap/bist_req$_DFFE_PN0P_/QN to u_core_ctrl/u_bist_receiver/u_req_sync/stage1$_SDFF_PN0_/D; 1309 of 11542 endpoints miss, by 530 ns in all

The project's own checks (``make own-checks``) on the same layout: the
four-state reset simulation, BIST on the final netlists (clean, and the stuck
bit named as ``u_slice_5`` way 2), scan shift through every channel (2 slice
and 16 top channels), scan balance and stitch wire (slice 3.75%, top 3.57% of
routed signal wire) pass. These fail:

.. code-block:: text

   FAIL  func/SS/setup: worst slack -106.1 ps, total -650.5 ps, 25 of 67285 endpoints failing, worst across a slice boundary -106.1 ps
   FAIL  func/FF/hold: worst slack -71.1 ps, total -1277.0 ps, 188 of 67285 endpoints failing, worst across a slice boundary -13.0 ps
   FAIL  func/SS/parasitics: 2128 drivers without parasitics, 0 partly annotated
   FAIL  hold_buffers/hj_top: 4510 buffers named ^hold\d+$, 328.8 of 3911.7 um2, 8.41% (under 8%)
   FAIL  skew/SS: 158.5 ps over 28835 registers (25512 in the slices), from 594.2 ps at u_ingress/lane_key[169]$_DFF_P_/CLK to 752.7 ps at u_core_ctrl/g_shadow[2].way_seed[118]$_DFF_P_/CLK (at most 100 ps)
   FAIL  ir_drop/sum: 0.636% + 4.726% = 5.362% at the sustained-probe power (at most 2.4%, which is 3% at 1.25 times that power)

The damaged-input runs (``bad_inputs.py``) rejected all seven inputs, each
with its own failure line. The targets script ran again once the top's
sign-off report existed; its
first run, during sign-off, also failed the top's IR drop for the missing
report.

Diagnosis
---------

* Setup, -99 ps: the scan stitch. Channel 10's and 11's top flops lie in the
  south strip and their entry latches beside slice 5, 500 um north, so the
  stitch wire runs through ten repair buffers, and the latch passes the late
  data on to the slice. At global route the same wire read -241 ps. The
  stitcher should give a channel top flops near its entry latch, or end the
  long hop on a flop rather than on the latch.
* Hold at the egress pins, -8 ps at FF in sign-off and -48 ps in the flow:
  the taps are balanced at SS, where a delay cell is worth more against a
  wire than at FF. At FF the egress taps, with eight delay cells each, are
  clocked about 100 ps before the clock-gated registers of the south-east tap
  that sets the port's reference. Balancing at both corners, or with fewer
  and larger steps, is the next step.
* Hold in shift, -474 ps: in shift every clock runs at 100 MHz and is timed
  against the others, and clk_core's tree is now about 550 ps longer than
  tck's and hclk's. The flow repairs hold with the func constraints only, so
  the launches from the TAP and the AHB registers into clk_core's
  synchronizers and scan paths are not repaired. A hold repair in the shift
  mode, or shorter paths from the tree's balance, is needed.
* IR drop: the worst VSS point is a clock buffer of the south-west tap in the
  south strip, where the tree's delay cells and the repair buffers now stand
  close together; the drop was not studied further in this run.
* DRC: the M6 width and V7 enclosure markers lie together at x = 50 to 56 um
  in the south strip, in the power grid's shapes there; not studied further.
* Slew: 18 pins over 0.32 ns at SS, among them an output buffer's input and a
  gate in the core control, on nets that the ECO's Vt changes left as they
  were; the ECO does not repair slew.
