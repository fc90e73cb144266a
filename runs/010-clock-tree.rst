010: the top's clock tree rebuilt from its taps, and hold in shift
==================================================================

Run 009 left five of the top's misses on the clock tree: flat skew
(158.5 ps at SS, 146.8 ps at FF), port skew (77 ps against 47 ps), func hold
at FF inside the top and at the egress pins, hold buffers over 8% of the cell
area, and hold in shift (-474 ps on 1,309 endpoints). We read the tree of
run 009's database (``4_cts.odb``, placement estimate) tap by tap, at SS and
at FF, each corner in a session of its own.

Where the insertion went
------------------------

At SS the registers of every tap arrived at 671 to 700 ps, so the taps were
balanced within 30 ps at both corners (390 to 416 ps at FF). The insertion
was the problem. The south-east tap, 1,812 registers behind one buffer,
arrived latest before any padding, and every other tap was padded up to it.
Its clock path at SS (early derate):

.. code-block:: text

     3  110.1  110.1 ^ clk_core (in)
     2   52.7  162.8 ^ clkbuf_trunk_west/Y (BUFx16f_ASAP7_75t_L)
     ...
     2   62.4  376.6 ^ clkbuf_trunk_west_2/Y (BUFx16f_ASAP7_75t_L)
     2   23.2  453.8 ^ clkbuf_tap_south_east/Y (BUFx16f_ASAP7_75t_L)
     2   30.2  484.0 ^ clkbuf_0_clkbuf_tap_south_east_net/Y (BUFx16f_ASAP7_75t_L)
     2   20.8  504.8 ^ clkbuf_1_0__f_clkbuf_tap_south_east_net/Y (BUFx16f_ASAP7_75t_L)
     1   30.2  535.0 ^ u_core_ctrl/g_shadow[3].u_shadow_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     ...
    30   28.1  613.2 ^ clkbuf_leaf_6_u_core_ctrl/g_shadow[3].shadow_clk/Y (BUFx16f_ASAP7_75t_L)

Three causes stand out. The input's driving cell (BUFx2) drove the three
trunk nets directly, one of them 175 um long across the column, which took
110 ps before the first buffer. The south strip had only two taps for 2,100
registers, so the builder's tree below each tap was two levels deeper than
in the strips (local trees of 175 to 190 ps against 85 ps). And the gated
shadow registers hung on the same taps as free ones, which the builder
clocked up to 83 ps earlier (626 to 709 ps below the south-west tap).

The fix
-------

``flow/hj_top/clock_tree.tcl`` now puts a BUFx16f at the clock pin, cuts the
south strip into four tap bands, gives the clock gates of each band a tap of
their own, and feeds the gated taps from a trunk of their own. The balance
(``flow/clock_balance.tcl``) reads each tap's mean arrival at SS (late) and
FF (early) in one session and puts in front of it the number of BUFx4 cells
that makes the larger of the two errors smallest (25.7 ps at SS and 13.4 ps
at FF a cell, measured on run 009's tree). The target is fixed at the first
round, so the rounds no longer ratchet upwards as the new cells load the
trunk. The slices' branch is balanced the same way, with the slice's
insertion from its slow and its fast timing view.

Shift
-----

In shift the three clocks are one 100 MHz waveform. Run 009 clocked hclk's
registers at about 300 ps and tck's at about 270 ps at SS, against 690 ps
for clk_core, so every crossing from them into clk_core missed hold. Their
roots are now delayed, after the slices' branch, to clk_core's mean arrival
at SS and FF by the same rule, which the asynchronous func crossings do not
mind. A second session of the tree stage (``flow/shift_hold.tcl``) then
reads the shift constraints alone and repairs hold. OpenSTA's modes were
tried first, to repair func and shift in one session, and crashed once the
shift constraints' input delays were read beside func's.

Trial on run 009's placement
----------------------------

The new tree scripts were run on run 009's placed top (``3_place.odb``,
flow of commit ``be833c5``, 4 threads), through the tree stage, the shift
session and global route.

.. code-block:: text

   Clock balance, round 1: registers 506.6 / 295.6 ps, block flops 503.2 / 313.0 ps at SS / FF (216.9 / 145.1 ps inside), 0 cells before the blocks, 0 before the registers
   Clock balance, hclk round 3: 520.3 / 263.4 ps against clk_core's 506.6 / 295.6 ps at SS / FF, 0 cells added
   Clock balance, tck round 2: 526.8 / 333.8 ps against clk_core's 506.6 / 295.6 ps at SS / FF, 0 cells added
   Clock arrival at 5078 pins: 278.1 to 10424.8 ps, middle 90% 493.4 to 526.2 ps

.. list-table::
   :header-rows: 1

   * - Figure (top, flow)
     - Run 009
     - Trial
   * - clk_core register arrival at SS, placement estimate
     - 671 to 700 ps
     - 493 to 526 ps (middle 90%)
   * - Slices against the top's registers, SS / FF
     - -2 ps / about -60 ps
     - -3 ps / +17 ps
   * - Shift hold before repair, after the tree
     - -474 ps at sign-off
     - -113.3 ps, 148 endpoints; +3.9 ps after 260 buffers
   * - Global route, setup / hold after repair
     - -240.7 ps / -
     - 0.0 ps / +5.05 ps
   * - Hold buffers, share of cell area
     - 8.41% (routed)
     - 6.55% (global route)
   * - Cells at global route
     - 25,264 (routed)
     - 24,111

Run 010: both levels with the new tree
--------------------------------------

Run 010 built the slice again (commit ``be833c5`` for its tree stage: the
SRAM clock pins on a BUFx4f, and the unused rebalance hook after global
route removed) and then the top on it, at 8 threads. The slice's sign-off
ran in full with ``--record``:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 4447 s
         fail pending/drop/VSS: nothing fails under the pending row hj_slice:ir:drop/VSS: remove the row
   SIGNOFF FAIL hj_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, with setup +14.5 ps and hold +2.8 ps and a static
drop of 0.51% (3.19 mV), so the pending row was removed. The slice's
testbench files changed during that run (the scan load of run 011), so its
bench figures are not a record of one commit; the confirming full run is run
012's.

The top routed with no router violation, but its tree did not keep the
balance that it had at placement:

.. code-block:: text

   Clock arrival at 5078 pins: 305.4 to 10506.7 ps, middle 90% 497.4 to 639.0 ps
   worst slack max -22.11
   worst slack min -89.90

Read tap by tap on the routed parasitics, the east taps and the northern
west taps arrived at 493 to 562 ps at SS, while the south strip's taps and
the two southern west taps came at 603 to 670 ps. Their clock path shows
why:

.. code-block:: text

     1   62.2   67.4  221.8 ^ wire2576/Y (BUFx16f_ASAP7_75t_SL)
     2   36.9  173.0  394.9 ^ clkbuf_trunk_west_1/Y (BUFx16f_ASAP7_75t_L)

The net from a repair buffer to the first branch buffer of the west trunk's
southern half, about 250 um, took 173 ps routed against 57 ps in the
placement estimate. The balance at placement could not see it. Two changes
went into run 012: repeaters every 60 um on the trunks, and routes that run
down the strips before they turn, since a trial with repeaters along the
other leg put them into the channels between slices and read those branches
150 ps late at global route.

The top's sign-off of run 010 was stopped after its timing checks, as run
012 was under way. It read hold at FF -65 ps on 174 endpoints in func and
-36 ps at 512 egress pins, hold in shift -28 ps at SS on 754 endpoints
(against -474 ps on 1,309 in run 009), and slew over 0.32 ns on 19 pins.
