012: the top with repeated trunks, a new power grid and the new stitch
======================================================================

Run 012 rebuilt the top at commit ``67ac388`` on the slice of run 010 (whose
layout the slice flow of commit ``5c0cfb8`` reproduced exactly: the same DEF
and timing views), at 8 threads. Against run 010 it brings five changes.

* Clock trunks with a repeater every 60 um, routed down the strips before
  they turn (``flow/hj_top/clock_tree.tcl``).
* The power grid without its M5-to-M8 via stacks. Their M6 pad was
  0.054 x 1.536 um, over the 0.64 um width limit (M6.W.2), and their M7 pad
  was as wide as the V7 cut, so it had no enclosure (V7.M7.EN.1). The strips
  and channels now have 0.288 um M6 straps under the M8 straps, joined M5 to
  M6 to M7 to M8; the M7 connectors over the slices are 0.544 um pairs every
  5.4 um, with one pair either side of the slices' middle; M9 pairs stand
  every 5.4 um and the strips' M5 straps every 2.7 um. The last rail below
  each slice is VSS, and the old grid stopped short of it, so it fed cells
  from 155 um away; that was why VSS dropped twice as much as VDD.
* The scan stitcher of commit ``5c0cfb8``: channels that feed a slice take
  clk_core flops along the way to their entry latch and end on the flop
  nearest it.
* Each ingress lane's ready register split back from the one that synthesis
  had merged for lanes 1 to 7 (``flow/hj_top/regions.tcl``).
* The trst_n to tdo_en bound traced through the output enable flop's clear
  (preset and clear arcs on, except through the reset synchronizers).

Figures before routing
----------------------

The grid was judged with OpenROAD's ``analyze_power_grid`` on the placed and
tree-built top, with sign-off's layer resistances, run 009's instance power
(134.7 mW) and the bump feed points of ``scripts/bump_sources.py``. The
harness was not committed, and it matched sign-off within 0.04% on run 009.
The drop map of the final grid after the tree is
``doc/images/hj_top_ir_drop.png`` (``scripts/ir_drop_map.py``).

.. list-table::
   :header-rows: 1

   * - Grid, database
     - VDD / VSS drop
   * - Run 009 grid, run 009 routed (sign-off ``ir``)
     - 2.57% / 4.73%
   * - Run 009 grid, run 010 after the tree (own analysis)
     - 2.52% / 6.30%
   * - New grid, after the tree (own analysis)
     - 0.98% / 1.06%
   * - New grid with M5 at 5.4 um (own analysis)
     - 1.56% / 1.66%

The kit's DRC deck, run on a GDS of the grid shapes in six windows (south
strip, slice edges, a channel, the north-east corner, mid-column, east
strip), found no M6.W.2, V7.M7.EN.1, V6.S or M7.W marker on the new grid and
123 M6.W.2 markers on the old one in the same windows.

The stitcher on run 009's placement: the link into each entry latch is now
1.1 to 64.7 um (was 96 to 677 um), channel lengths stay within +0.02% and
-0.04% of the mean, and the stitch wire estimate grew from 6.3% to 8.5% of
the placed wire.

Flow results
------------

.. code-block:: text

   Clock arrival at 5085 pins: 275.7 to 10482.1 ps, middle 90% 527.2 to 563.0 ps    (global route)
   Clock arrival at 5085 pins: 282.3 to 10468.3 ps, middle 90% 503.4 to 590.9 ps    (routed)
   worst slack max 9.20
   worst slack min -52.41

Routed, most taps arrived within 487 to 584 ps at SS, but the two southern
west taps and the south-west tap came at 636 to 655 ps. The west trunk
served the south strip too, and its binary split fed those two west taps
from a buffer in the south strip and back up the strip. That detour was
balanced at placement and came out 120 ps late once routed. Run 013 gives
the south strip a trunk of its own.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 009
     - Run 010
     - Run 012
   * - Routed setup / hold in the flow
     - -99.3 / -47.9 ps
     - -22.1 / -89.9 ps
     - +9.2 / -52.4 ps
   * - Routed clock arrival, middle 90%, SS
     - -
     - 497 to 639 ps
     - 503 to 591 ps
   * - Cells, routed
     - 25,264
     - -
     - 24,688
   * - Hold buffers, share of cell area
     - 8.41%
     - -
     - 7.02% (3,740)
   * - Router violations
     - 0
     - 0
     - 0
