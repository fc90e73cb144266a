008: first routed top
=====================

The top was taken from synthesis to its final database and GDS on the slice
views of run 007, at 8 threads (commit ``e4e5f30``). Four faults stopped it on
the way, each fixed before the run that is recorded here.

Scan stitch. The stitch stage stopped on a tck channel that ended on a
synchronizer's first stage:

.. code-block:: text

   Error: stitch.tcl, 15 Scan: channel 1 ends its tck flops on the first stage u_tap/u_done_sync/stage1$_SDFF_PN0_

The stitcher now finds the flop that each first stage feeds, through the
inverter and reset gating between them, puts both in the same group and
chains the first stage directly ahead of it. The 16 channels hold 1,907 or
1,908 flops (+0.02% and -0.04% of the mean), with 7 lockup latches between
domains, and the stitch wire is 6.2% of the placed signal HPWL.

Global route on M3. On a trial placement the global router laid the top's
long nets on M3 (36 ohm/um) while placement had estimated them on M6 and M7
(12 ohm/um), and setup read -712 ps (TNS -73.4 ns) before repair. With
``-resistance_aware`` the router moves critical nets up, and the same database
read -191 ps (TNS -4.5 ns). Both levels now route that way.

Clock tree. The tree builder's H-tree, over a die of 180 x 714 um whose
registers sit in strips 12 um wide, ran branch nets of 300 to 500 um along the
west strip. A leaf at the end of one was clocked 150 ps after its neighbours,
hold read -143 ps (TNS -65.6 ns) after the tree, and hold repair stopped after
6,259 buffers:

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.

Buffering the builder's long wires every 100 um, balancing its levels or
clustering in two levels left hold at -143 to -152 ps. The top now builds its
own trunk (``flow/hj_top/clock_tree.tcl``): the registers are cut into bands
of one slice pitch along the strips and two halves of the south strip, each
with a tap buffer, and binary trunks of buffers at the centroids of the taps
they drive join the taps to the clock pin. The builder only makes the local
trees and those behind the clock gates. Hold then read -72.5 ps (TNS -3.4 ns)
before repair and +3.7 ps after, with setup met. The builder's double-spaced
rule on its nets then stopped the incremental global route after hold repair
(GRT-0183, heap underflow), so the top's clock nets keep the default rule.

The recorded run:

.. code-block:: text

   Die 179.604 x 714.150 um; slices 155.520 x 77.760 um at a pitch of 86.40 um, channels 8.64 um
   Clock balance: registers 472.7 ps, block flops 469.2 ps (216.9 ps inside)
   [INFO RSZ-0032] Inserted 936 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 796 flops to a slower threshold voltage
   ECO: 132 cells to a faster threshold voltage
   Routed: 24790 cells, 3870.0 um2, 8 macros 96745.9 um2

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold WNS / TNS (ps, FF)
     - Cells
   * - Placed (ideal clocks)
     - 0 / 0
     - +8.7 / 0
     - 19,649
   * - Clock tree, repaired
     - 0 / 0
     - +3.7 / 0
     - 22,081
   * - Global route, before repair
     - -59.7 / -77
     - -15.2 / -4,291
     - \-
   * - Global route, repaired
     - -356.3 / -2,348
     - +4.6 / 0
     - \-
   * - Routed, after the ECO (extracted)
     - -175.1 / -777
     - -70.1 / -24,071
     - 24,790

Global route took 20 minutes with its repair rounds, and detailed routing 20
minutes, with no overflow and no router violation left.

What fails, from the flow's own timing on extracted parasitics:

* Setup, -175 ps: a scan stitch wire. Channel 10's last top flop is in the
  south strip (``u_counters/snap_probes[28]``) and its entry latch sits by
  slice 5's scan input, 500 um north, so the stitch runs through ten repair
  buffers. In func the path only carries scan data, but it is timed. The
  stitcher should end each top segment near the slice that it enters.
* Setup, -107 ps and less: ``ing6_phase`` and ``ing7_phase`` into their
  ingress registers, and hold, -70 ps: the east strip's egress registers of
  lanes 6 and 7 to their pins. Both are port paths, timed against the mean
  clock arrival of the top's registers, and the north bands of both strips
  are clocked about 60 to 100 ps away from that mean. The taps are not yet
  balanced against each other; delaying the early taps is the next step.

Not checked in this run: everything that sign-off measures, which run 009
reports.
