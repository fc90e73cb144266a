004: slice clock tree, routing and final database
=================================================

The slice of run 002 was taken on through scan stitching by placement (two
segments of 1,594 and 1,593 flops, each ending at its exit lockup latch), the
clock tree (SRAM clock pins taken off before the tree and hung on the
register tree after it, clock wires estimated on M5), setup and hold repair
at SS and FF, global and detailed routing at 8 threads, an ECO repair step,
and the final database, DEF and GDS. Timing below is the flow's own, with
parasitics from the flow's extraction, not sign-off's.

.. code-block:: text

   cts          worst slack max 8.70    worst slack min 2.69    SLVT 81 0.5%
                [INFO RSZ-0032] Inserted 1792 hold buffers.
   global_route worst slack max 21.99   worst slack min 5.00    Utilization 58.6%
   route        [INFO DRT-0199]   Number of violations = 0.
   final        worst slack max 33.99   worst slack min -0.73   tns min -0.73

Before repair the tree left hold at -41 ps (TNS -7,067 ps), mostly on the
SRAM input pins, which need 50 ps of hold, and on the scan links. 1,792 hold
buffers mended it. Detailed routing took 27 minutes and ended with no
violation. The one remaining hold miss (-0.73 ps at FF) is left for the ECO
stage of the next run, and sign-off's own extraction has not judged any of
these figures yet.

The utilization rose from 54.3% at the floorplan to 58.6% after the tree and
the hold buffers, 4.6 points over the specification's 54%. The outline will
have to be sized for the final cell area rather than the synthesized one.

Not run yet: sign-off on the routed slice, its LVS and DRC decks, and the
top's placement and routing.
