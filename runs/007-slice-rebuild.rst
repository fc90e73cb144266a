007: slice rebuilt for its routed area and a denser power grid
==============================================================

Run 006 left three faults in the slice's layout: the static IR drop
(1.88% on VSS against the slice's share of 0.6%), a routed utilization of
58.6% against 54%, and no typical timing view. This run rebuilds the slice
from synthesis with the fixes below, at 8 threads (commits ``599119a`` to ``32f308f``).

IR drop. The worst VSS points of run 006 were all on one rail, y = 30.24 um,
the top rail of the last row below the SRAMs. The core grid's M5 straps ended
0.02 um above that rail, too short for a via, so the rail was fed only along
its own M1 and M2 wires from the two channels where the straps run on, up to
40 um away. The clock root buffer sits on that row. Two more causes showed in
the same report: the top rows inside the SRAM channels were 3 um from the
nearest strap, and the thin rails carry about 50 ohm/um together, so a clock
buffer between two straps 5.4 um apart lost 5 mV along the rail. The core
grid now stops 0.54 um from the SRAMs instead of 1.08 um, its M5 straps run to
the die edge, and they stand every 2.7 um. A trial grid on the floorplan
showed the via on the rail at 30.24 um in place, and the floorplan's
PDN-0110 warnings (no via between M5 and M6) went from 30 to 0.

Utilization. The floorplan sized the core for the synthesized cells, and the
taps, the clock tree, the hold buffers and repair then added 20% of cell area
(2,260 to 2,717 um\ :sup:`2` in run 004). The floorplan now sizes the core
for the synthesized area times 1.20, which gives a die of 155.52 x 77.76 um.

Global route. The same run first tried the top, where critical nets were laid
on M3 (36 ohm/um) and setup read 700 ps short at global route. Global routing
now assigns critical nets to the upper layers (``-resistance_aware``) at both
levels, and the slice was routed again with it.

Setup after routing. The routed slice ended at -21.3 ps on a path from an
SRAM read through the hit merge and the insert engine to a stash clock gate's
enable. The ECO stage now also moves the cells of each failing setup path to a
faster threshold voltage, keeping only moves that help the path and leave
hold through the cell above its margin. It moved 17 cells and reached
+33.5 ps. The flavours share their layout, so no wire changed.

.. code-block:: text

   Die 155.520 x 77.760 um, core 153.360 x 75.600 um, utilization 49.8%
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 17 cells to a faster threshold voltage
   Routed: 17158 cells, 2641.3 um2, 5 macros 3511.2 um2
   Utilization 53.5%

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, extracted)
     - Run 004
     - Run 007
   * - Die
     - 149.04 x 74.52 um
     - 155.52 x 77.76 um
   * - Utilization, floorplan / placed / routed
     - 54.8% / 55.4% / 58.6%
     - 50.3% / 50.8% / 53.5%
   * - Setup at SS, placed (ideal clocks) / global route / routed
     - -4.99 / - / +34 ps
     - +41.4 / +9.3 / +33.5 ps
   * - Hold at FF, routed
     - -0.73 ps
     - +3.64 ps
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - Cells, SLVT share
     - 17,565, 0.5%
     - 17,158, 0.6%
   * - Detailed route time at 8 threads
     - 27 min
     - 35 min

The slice's timing view gives 166 ps for the latest register clock arrival,
against a clock latency of 259 ps in run 006's sign-off report. Measured in
one session on run 004's database, the registers' arrivals ranged from 184 to
222 ps with the port's driving cell (about 20 ps at the clock port) and the
5% late derate. The view is written without both, which accounts for most of
the gap to that range. How sign-off arrives at 259 ps was not looked into.

The views are now written from the final stage's parasitics. The abstract
stage used to extract them in its own session, where they never reached the
timer, so the views were 90 ps fast at the outputs (``bist_done`` 238.6 ps
against 328.5 ps at SS) and gave 166 ps of clock insertion. With the
parasitics the slow view gives 216.9 ps.

A sign-off run on this layout was stopped after its IR-drop check, because
the slice was rebuilt from the clock tree (commit ``9d7a78e`` changed the
tree script for the top). The rebuild gave the same flow timing to the
picosecond. With power averaged over the whole workload (15.2 mW):

.. code-block:: text

   FAIL  ir           1 of 3 items passed
         fail drop/VSS: 0.62381 % (at most 0.6), 3.93 mV at clkbuf_macro_g_way_0_u_way_u_sram (45.576, 76.68)
   Percentage drop  : 0.50 %      (VDD)

.. list-table::
   :header-rows: 1

   * - Static IR drop
     - Run 006
     - Run 007
   * - VSS
     - 1.88%
     - 0.62%
   * - VDD
     - 0.78%
     - 0.50%

The VSS drop is now led by the macros' own clock buffers, BUFx16f cells at
the top of the SRAM channels, each driving one macro pin. A smaller buffer
there, and a place beside an M6 strap, are the next step; not run. The whole
sign-off run of this layout is run 009.
