Integration notes
=================

Lynchet-HJ is delivered as one hard block, ``hj_top``, of 179.6 x 714.15 um
(run 008). It holds eight hardened slices (``hj_slice``, instances
``u_slice_0`` to ``u_slice_7``) in one column, slice 0 at the south, with the
top's own logic in strips to the west, east and south. The column-scan unit
abuts the west edge and the aggregation unit the east edge. Lane ``i`` enters
and leaves within the height of slice ``i``, that is between
y = 30.24 + 86.4 i and y = 108.0 + 86.4 i um from the south-west corner, on
M4. The AHB-Lite, JTAG and scan pins are on the south edge, on M5, and
``clk_core`` and ``rst_core_n`` are at mid-height on the west edge. Signals
route up to M7, and the supply mesh is on M8 and M9. What the ports and
registers do is in the Interface specification, and how the block is built in
the Specification.

Outline and pins
----------------

Both outlines are from the routed layouts of run 009, which kept run 008's
floorplan. The origin is the south-west corner of each die.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Item
     - Value
   * - ``hj_top``
     - Die
     - 179.604 x 714.15 um, routing M1 to M7, supply on M8 and M9
   * - ``hj_slice``
     - Die
     - 155.52 x 77.76 um, routing M1 to M6, supply pins on M6
   * - ``hj_slice``
     - Placement in the top
     - ``u_slice_i`` at x = 12.042 um, y = 30.24 + 86.4 i um, orientation N

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 58

   * - Level
     - Edge
     - Layer
     - Pins
     - Ports
   * - ``hj_top``
     - West
     - M4
     - 538
     - ``ing<i>_*`` of lane ``i`` within the height of slice ``i``, and
       ``clk_core`` and ``rst_core_n`` at mid-height
   * - ``hj_top``
     - East
     - M4
     - 520
     - ``egr<i>_*`` of lane ``i`` within the height of slice ``i``
   * - ``hj_top``
     - South
     - M5
     - 128
     - AHB-Lite (88), JTAG (6), ``scan_in``, ``scan_out``, ``scan_en`` and
       ``test_mode`` (34)
   * - ``hj_slice``
     - West
     - M4
     - 179
     - ``clk_core``, ``rst_n``, ``probe_*``, ``build_*``, ``cfg_*``,
       ``bist_start``, ``scan_in``, ``scan_en``, ``test_mode``
   * - ``hj_slice``
     - East
     - M4
     - 78
     - ``res_*``, ``ins_*``, ``bist_done``, ``bist_fail``, ``scan_out``

The exact position of every pin is in each level's LEF. The slice's LEF
blocks every routing layer up to M6 over the whole outline, so the top routes
over a slice only on M7 and above.

Hand-off views
--------------

``make views`` brings both levels up to their final databases and writes the
views that integration needs into ``build/views/handoff/`` (``scripts/views.py``
with ``scripts/views.tcl``). Each level's folder is emptied first. When an
input is missing, for example a top that has not been routed, that level gets
no folder, the missing file is named and the command fails. It also fails
when a flow run rewrites an input while the views are written. Every text file
begins with a comment that names the script and database that wrote it and
the commit, and each folder's ``MANIFEST`` lists the SHA-256 and source of
every file, the GDS included.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - File
     - Content
     - Written by
   * - ``<level>/<level>.gds``
     - Full layout, the top's with the slices merged in
     - ``flow/final.tcl`` (KLayout), copied
   * - ``<level>/<level>.lef``
     - Abstract with pins and one blockage a layer
     - Slice: the flow's abstract stage, copied. Top:
       ``write_abstract_lef -bloat_occupied_layers``
   * - ``<level>/<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF, mode ``func``
     - ``write_timing_model``, one corner to a session (see *Timing views*)
   * - ``<level>/<level>.v``
     - Netlist with scan stitched, without taps, fill and decap
     - ``write_verilog`` on the final database
   * - ``<level>/<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the final layout for each corner
     - ``extract_parasitics``. The platform has one set of extraction rules,
       so the three files hold the same values.
   * - ``<level>/<level>_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - Standalone constraints of each mode
     - ``constraints/<level>_<mode>.sdc`` read in an OpenROAD session on the
       final database
   * - ``scan_channels.txt``, beside the level folders
     - Channel definition of the block, traced in both final databases, with
       every slice segment expanded
     - ``scripts/scan_channels.py``, run by ``scripts/views.py``
   * - ``hj_top/hj_top_tap.txt``
     - TAP instruction codes, IDCODE and the ``BIST_STATUS`` bit of each
       macro
     - Generated from ``rtl/hj_tap.v`` and ``rtl/hj_params.vh``

The constraints under ``constraints/`` source the sign-off tool's SDC
procedures and set every port budget against the mean clock arrival at the level's
registers through ``at_mean_arrival``. Integration has neither those procedures
nor the variables, so the hand-off copies stand alone. We read each file once
with the procedures in a session that has all three corners and the extracted
parasitics loaded, with the sequential cells read from copies without the
clock gates' arc condition as the sign-off command reads them (with the kit's
files, the registers behind a clock gate are untimed in ``shift``, and the
hand-off ``shift`` copy of run 019 referenced ``hclk`` to a register 80 ps
earlier at SS than the one that the sign-off chose), then a second time, command by command, in a separate Tcl
interpreter whose object queries return their own text. Every command is
written out with its variables in place, loops are unrolled and conditions
are decided on this level's netlist. Comments are kept as they stand, so every
exception keeps the reason written above it. For example, the slice's lane
inputs in ``func`` read:

.. code-block:: text

   # Lane inputs from the ingress register
   set_input_delay -clock clk_core -reference_pin [get_pins {u_stash/g_entry[0].key_q[3]$_DFF_P_/CLK}] -max 300 [get_ports probe_*]

The reference pin is the clock pin of the register whose arrival lies nearest
the mean at every corner, and the header gives that register's arrival and
the mean at each corner, so a tool without ``-reference_pin`` can add that
arrival to the delays instead. The sign-off command reads one corner a
session and so picks a register for each corner (for ``clk_core`` in
``func``, ``u_counters/overflows[11]`` at SS and ``u_egress/egr_row[191]`` at
FF in run 019), while the hand-off copy names one register for all three
corners (``u_core_ctrl/g_shadow[2].way_seed[64]``, within 1.2 ps of the mean
at every corner in run 019). The flat timing check reads copies resolved with
each corner alone (``scripts/views.py --sdc-only``), which name the sign-off's
registers. The copy sets its clocks propagated without
condition, since it describes the routed layout. The script fails if a
variable, a loop or a ``source`` is left in a copy, and it reads each copy
back without the procedures and fails unless every port gets the same setup and
hold slack as with the original.

Timing views
------------

The Liberty views are written by ``write_timing_model`` in a session with one
corner loaded, because with several corners loaded every view gets the slow
corner's clock-to-output. They are written from the ``func`` constraints
without ``set_driving_cell`` and without the port budgets, because the tool
would otherwise count the driving cell of the clock port (about 25 ps) into
every arc. The views describe ``func`` only, so in ``shift`` the block is
timed from its netlist, SPEF and ``shift`` constraints.

The clock pin is given the transition that the top's tree delivers at the
slice pins, the mean over the eight slices in run 019's flat timing: 63.3 to
69.6 ps at SS and 53.1 to 58.2 ps at FF at the first clock cell inside, which
the slice's own wire from the pin raises by 8.8 and 9.5 ps. The views use 57,
51 and 46 ps at SS, TT and FF (run 013's figures, 60, 52 and 47 ps, were used
up to run 019). With an ideal edge the first clock buffer is fast, and the
insertion came out 10 ps early at SS.

The fast view holds the clock-to-output of the earliest paths, the slow and
typical views that of the latest. ``write_timing_model`` writes the latest
arrival at each output, and one Liberty arc serves the early and the late
side alike; at FF the top's hold checks read it as the earliest, and in run
019 the fast view stood 11 to 13 ps later than the slice's earliest paths.
``flow/abstract.tcl`` therefore measures, without derates as the tool does,
the latest and the earliest arrival at every output at each load of the
tool's table, stops unless the latest arrivals give the tool's own table back
within 2.5 ps (1.85 ps at most on run 019's slice), and writes the earliest
into the fast view.

The delays in a view (clock insertion and clock-to-output) are underated. The
chip's timing applies its own derates to them, 0.95 early and 1.05 late as
the block's constraints do. Setup and hold checks are used as written, so
they must carry the derates themselves. ``write_timing_model`` writes each
check underated and for an ideal edge at the pin, so ``flow/abstract.tcl``
measures every check again on the routed slice with the derates of the
constraints, at input transitions from 5 to 1,280 ps, and writes it as a
table over the transition at the pin. The transition matters because the
broadcast nets (``build_*``, ``cfg_*``, ``bist_start``, ``rst_n``) reach the
far slices with edges of 400 to 1,030 ps in run 013, and such an edge slows
the first cell inside by up to 150 ps. For example, at
``u_slice_7/cfg_seed_data[7]`` the falling edge arrives with 1,024 ps at SS.
The old scalar view asked for a setup of -34.2 ps there, and flat timing
needs 132.2 ps. The table gives 128.8 ps at that transition. Such an edge is
also far above the kit's 320 ps limit, which the old views did not carry, so
neither the top's repair nor its sign-off saw it. The views now give every
input ``max_transition : 320``, as the kit's cells have.

The sign-off command does not compare a block's Liberty with its layout, so
``scripts/slice_liberty_check.py`` holds the slice's views at SS and FF
against the flat timing of the routed top (``scripts/flat_timing.tcl``). It
compares the clock insertion (``max_clock_tree_path`` and
``min_clock_tree_path``), the setup arcs at SS, the hold arcs at FF and the
clock-to-output arcs at both corners, in every slice instance. The flat run
writes the slew at each input and the effective load at each output, and the
check reads the view's tables there. The bounds are 10 ps for setup and for
clock-to-output at SS, and 5 ps for hold, insertion and clock-to-output at FF.
They come from the top's hold and skew margins. The top repairs hold to 5 ps
beyond the 8 ps hold uncertainty, so a view that is 5 ps optimistic still
leaves margin before a boundary path that passes in the top's sign-off misses
in silicon. The skew limit of 100 ps through the hierarchy includes the
slice's own spread of about 57 ps at SS (216.9 - 160.3 ps in run 009's view),
which leaves the top about 43 ps to place its taps.

The flat values are read at the leaf pins inside the slice on each boundary
net, because a hierarchical pin has no arrival of its own. The clock is read
at its first leaf (``delaybuf_2_clk_core``). The views count from the pin, so
every flat value still leaves out the short wire between the pin and the
first cell, about 3 ps on the clock. This is why the insertion in the views
is 3 to 5 ps later than flat timing, and the setup and hold checks are about
3 ps tighter.

The views and flat timing lie this far apart, with the scalar views of run
013, the tables of run 019 and run 020's views, which hold the earliest
clock-to-output at FF and the measured clock transition
(``scripts/slice_liberty_check.py``):

.. list-table::
   :header-rows: 1
   :widths: 25 9 22 22 22

   * - Arc
     - Corner
     - Scalar views (run 013)
     - Tables (run 019)
     - Run 020
   * - ``max_clock_tree_path``
     - SS
     - 10.0 ps early
     - 5.2 ps late (``u_slice_4``, 3 of 16 over 5 ps)
     - 4.8 ps late
   * - ``max_clock_tree_path``
     - FF
     - \-
     - 3.8 ps late
     - 3.9 ps late
   * - ``min_clock_tree_path``
     - SS, FF
     - SS 10.9 ps early, FF 5.7 ps early
     - SS 5.0 ps late, FF 3.4 ps late
     - SS 4.6 ps late, FF 3.4 ps late
   * - Setup arcs
     - SS
     - 166.5 ps optimistic, 2,784 of 2,816 values over 10 ps
     - 3.8 ps optimistic, none over 10 ps
     - 3.5 ps optimistic
   * - Hold arcs
     - FF
     - 85.2 ps pessimistic, 2,246 of 2,816 values over 5 ps
     - 3.5 ps pessimistic, none over 5 ps
     - 3.5 ps pessimistic
   * - Clock-to-output
     - SS
     - 16.3 ps early
     - 5.2 ps early (rising), 4.9 ps late (falling, ``scan_out``)
     - 5.6 ps early (rising), 4.5 ps late (falling)
   * - Clock-to-output
     - FF
     - 7.0 ps late
     - 13.0 ps late (rising), 12.4 ps late (falling), every value over 5 ps
     - 3.6 ps late (rising), 3.4 ps late (falling)

Every value of run 020 is within its bound. The insertion at SS is still read
with one clock transition for all slices, and the slices whose pins see the
sharpest edges (``u_slice_4`` to ``u_slice_7``) stand up to 4.8 ps off, of
which about 3 ps is the wire from the pin to the first cell that the flat
values leave out.

Port budgets
------------

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in the
constraints. The delays count from the mean clock arrival at the block's
registers. The requirements fix the ingress and egress budgets and give AHB
and JTAG half their periods. The scan budgets are a fifth of the period for
the tester. The derivation of the slice's budgets is in the Specification
(section *Port budgets*).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top ports
     - ``func``, ``bist``
     - ``shift`` (10 ns)
     - Reference
   * - ``ing*`` inputs
     - 425 ps
     - 425 ps
     - ``clk_core``
   * - ``ing*_ready``, ``egr*``
     - 375 ps
     - 375 ps
     - ``clk_core``
   * - AHB inputs and outputs, ``hresetn``
     - 1,000 ps
     - 5,000 ps
     - ``hclk``
   * - ``tms``, ``tdi``
     - 10,000 ps
     - 5,000 ps
     - ``tck``
   * - ``tdo``, ``tdo_en``
     - 10,000 ps
     - 5,000 ps
     - falling edge of ``tck``
   * - ``scan_in``
     - 189 ps
     - 2,000 ps
     - ``clk_core``
   * - ``scan_out``
     - Not timed (false path)
     - 2,000 ps
     - falling edge of ``clk_core``
   * - ``rst_core_n``, ``trst_n``
     - At most 943.3 ps to every pin reached
     - At most 10,000 ps
     - Asynchronous

The minimum delays are 0 on every port. ``trst_n`` has 10,943.3 ps to
``tdo_en`` in ``func`` and ``bist``, because the outside keeps its 10,000 ps
on that pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice ports (top's share)
     - ``func``, ``bist``
     - ``shift``
     - Edge
   * - ``probe_*``
     - 300 ps
     - 300 ps
     - rising
   * - ``build_*``, ``cfg_*``, ``bist_start``
     - 500 ps
     - 500 ps
     - rising
   * - ``rst_n``
     - 450 ps
     - 450 ps
     - rising
   * - ``res_*``
     - 300 ps
     - 300 ps
     - rising
   * - ``ins_*``, ``bist_done``, ``bist_fail``
     - 600 ps
     - 600 ps
     - rising
   * - ``scan_in``
     - 250 ps
     - 250 ps
     - falling
   * - ``scan_out``
     - 689 ps, false path
     - 2,500 ps
     - falling

Clocks
------

The block makes no clock of its own. All three clocks are inputs, driven by
the chip in ``func`` and ``bist`` and by the tester in ``shift``. They are
mutually asynchronous except in ``shift``, where they run with one waveform.
Their uncertainties are in the Specification (section *Clocks and modes*).
Each clock may run at a lower frequency than given here, at any ratio to the
others. The fixed-time BIST wait assumes ``clk_core`` at 943.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Clock
     - Pin
     - ``func``, ``bist``
     - ``shift``
     - Drives
   * - ``clk_core``
     - West edge, mid-height
     - 943.3 ps
     - 10 ns
     - The slices, the west and east strips and the core domain of the south
       strip
   * - ``hclk``
     - South edge
     - 2 ns
     - 10 ns
     - AHB slave and seed registers
   * - ``tck``
     - South edge
     - 20 ns
     - 10 ns
     - TAP

``clk_core`` must keep running while ``rst_core_n`` is asserted. From run 010
the roots of ``hclk`` and ``tck`` are delayed inside the block to the mean
arrival of the top's ``clk_core`` registers at SS and FF, because the three
clocks are one waveform in ``shift`` (Specification, section *Top clock
tree*). Their run 009 insertion below was taken before that change. The chip's
tree should treat each clock pin as one sink with the insertion below, taken
from the pin to the register clock pins with derates, propagated clocks and
extracted parasitics. The flat figures cover every register of the top and of
the eight slices.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 14 14 14 12

   * - Figure
     - Corner
     - Run 009
     - Run 013
     - Run 019
     - Run 020
     - Source
   * - ``clk_core`` mean insertion, top registers
     - SS
     - 634.1 ps
     - 500.3 ps
     - 532.1 ps
     - 503.5 ps
     - Sign-off, ``clock_arrival_clk_core_func_SS_ns``
   * - ``clk_core`` mean insertion, top registers
     - FF
     - 398.9 ps
     - 313.3 ps
     - 331.4 ps
     - 315.0 ps
     - Sign-off, ``clock_arrival_clk_core_func_FF_ns``
   * - ``clk_core`` insertion, flat, earliest to latest (late arrivals)
     - SS
     - 594.2 to 752.7 ps
     - 475.8 to 571.4 ps
     - 472.1 to 598.8 ps
     - 499.9 to 570.6 ps
     - ``scripts/flat_timing.tcl``
   * - ``clk_core`` insertion, flat, earliest to latest (late arrivals)
     - FF
     - 338.7 to 485.5 ps
     - 292.7 to 360.5 ps
     - 289.1 to 374.3 ps
     - 305.6 to 361.9 ps
     - ``scripts/flat_timing.tcl``
   * - ``clk_core`` skew, flat (limit 100 ps)
     - SS
     - 158.5 ps
     - 95.6 ps
     - 126.7 ps
     - 70.7 ps
     - ``scripts/flat_timing.tcl``
   * - ``clk_core`` skew, flat (limit 100 ps)
     - FF
     - 146.8 ps
     - 67.8 ps
     - 85.2 ps
     - 56.3 ps
     - ``scripts/flat_timing.tcl``
   * - ``hclk`` mean insertion
     - SS, FF
     - 278.8 ps, 156.0 ps
     - 518.0 ps, 299.8 ps
     - 623.0 ps, 359.9 ps
     - 595.7 ps, 344.6 ps
     - Sign-off
   * - ``tck`` mean insertion
     - SS, FF
     - 111.0 ps, 63.5 ps
     - 367.5 ps, 206.9 ps
     - 392.2 ps, 221.3 ps
     - 367.3 ps, 206.8 ps
     - Sign-off
   * - Slice ``clk_core`` insertion in its view, underated, min to max
     - SS
     - 160.3 to 216.9 ps
     - 160.1 to 252.5 ps
     - 174.2 to 256.4 ps
     - 173.7 to 255.7 ps
     - ``hj_slice_slow.lib``
   * - Slice ``clk_core`` insertion in its view, underated, min to max
     - FF
     - 99.7 to 145.1 ps
     - 97.5 to 158.7 ps
     - 106.4 to 160.6 ps
     - 106.3 to 160.5 ps
     - ``hj_slice_fast.lib``

Timing exceptions
-----------------

Every path of the block is timed as a single-cycle path except those below.
An asynchronous path gets a ``set_max_delay -ignore_clock_latency`` and loses
only its hold check. Two kinds of path are not timed at all: those to
``scan_out`` in ``func`` and ``bist``, and those from the reset pins through
the clear arcs of the reset synchronizers. ``bist`` has the constraints of
``func`` under its own name and covers the same endpoints, so one row serves
both modes. Each reason is written beside its exception in
``constraints/hj_top_<mode>.sdc``.

The endpoint counts are those of run 024's sign-off, which counts them for
each exception on the routed top at SS (the ``covers`` rows of
``build/signoff/hj_top/timing/<mode>/SS/audit.tsv``). They equal run 020's
but for the first row of ``shift``. The endpoints
themselves were listed in a separate OpenSTA session on run 020's database,
libraries, SS parasitics and constraints, and the changed row again on run
024's netlist. The path exceptions were held back
while the constraints were read, the delay limits were applied, and then
``find_timing_paths`` (setup and hold) collected the endpoint of every path
that each exception's ``-from``, ``-through`` and ``-to`` objects select. It
gave the sign-off's count for every exception. Where two numbers are given,
the ``set_max_delay`` and the ``set_false_path -hold`` on the same paths
cover the same endpoints.

.. list-table::
   :header-rows: 1
   :widths: 24 9 11 30 26

   * - Exception
     - Modes
     - Endpoints
     - Endpoints reached
     - Reason
   * - ``set_false_path -to scan_out*``
     - ``func``, ``bist``
     - 16
     - The 16 ``scan_out`` ports
     - The tester strobes ``scan_out`` only during a shift, which ``shift``
       times. In these modes the exit latch passes a value that nothing
       samples.
   * - ``set_max_delay 943.3`` and ``set_false_path -hold``, from
       ``rst_core_n``
     - ``func``, ``bist``
     - 18 and 18
     - The eight ``ing*_ready`` ports, ``u_ingress/ready_q[0]``, the clears
       (``RESETN``) of both flops of ``u_core_reset``, ``u_core_reset_ahb``
       and ``u_core_reset_tap`` (6) and the reset input of each one's
       test-mode bypass gate (3)
     - The pin reaches only reset synchronizers and, through a gate, every
       ``ing*_ready``. The bound keeps the reset tree short, and the pin has
       no clock edge to hold against.
   * - ``set_max_delay 943.3`` and ``set_false_path -hold``, from ``trst_n``
     - ``func``, ``bist``
     - 73 and 73
     - ``tdo_en``, the asynchronous set or clear of the TAP's ten
       asynchronously reset flops (``state``, ``ir``, ``bist_req``,
       ``tdo_en``), the data inputs of 58 TAP flops, both clears of
       ``u_tap_reset_core`` and its bypass gate, and
       ``u_core_ctrl/u_bist_receiver/u_req_sync/stage1``
     - TRST must work with ``tck`` running or stopped, and its release is
       safe on any edge because ``tms`` is high. The bound is one core cycle,
       the fastest clock that the pin reaches, and the pin has no clock edge
       to hold against.
   * - ``set_max_delay 10943.3 -from trst_n -to tdo_en``
     - ``func``, ``bist``
     - 1
     - ``tdo_en``
     - The outside keeps its 10,000 ps on ``tdo_en``, so the bound is that
       plus one core cycle.
   * - ``set_max_delay 943.3`` and ``set_false_path -hold``, from ``hclk``
       and ``tck`` to ``clk_core``
     - ``func``, ``bist``
     - 1,297 and 1,297
     - The 1,280 seed shadow registers (``u_core_ctrl/g_shadow[*].way_seed``),
       the two ``u_core_ctrl/target`` flops, the first flops of four
       synchronizers, the clears of ``u_ahb_reset_core`` and
       ``u_tap_reset_core`` (4, from ``hresetn`` and ``trst_n``) and 7 ``SI``
       pins behind the lockup latches where a channel enters ``clk_core``
     - The clocks are asynchronous. Every crossing goes through a two-flop
       synchronizer or is held by its sender and captured once on a
       synchronized request or acknowledge. One core cycle, the shortest
       period, lets held data settle before its qualifier. Scan paths
       between domains are timed in ``shift``.
   * - The same, from ``clk_core`` and ``tck`` to ``hclk``
     - ``func``, ``bist``
     - 304 and 304
     - The 288 counter snapshot copies (``u_ahb_regs/copy_*``), 5 status
       flops (``status_mismatch``, ``status_overflow``, ``status_phase``),
       the first flops of three synchronizers, both clears of
       ``u_core_reset_ahb`` and the ``SI`` pins of the 6 ``hclk`` flops that
       head a channel
     - As above
   * - The same, from ``clk_core`` and ``hclk`` to ``tck``
     - ``func``, ``bist``
     - 46 and 46
     - The 40 bits of ``u_tap/dr_shift`` that capture the macros' fail flags
       (bits 2 to 41), the first flops of three synchronizers, both clears
       of ``u_core_reset_tap`` and the ``SI`` pin of ``u_tap/tdo``
     - As above
   * - ``set_max_delay 1886.6 -from scan_in* -to {hclk tck}``
     - ``func``, ``bist``
     - 7
     - The ``SI`` pins of the 6 ``hclk`` flops and of ``u_tap/tdo`` that head
       a channel
     - ``scan_en`` keeps ``SI`` from these flops, so the bound only keeps the
       pins constrained. The paths run through the hold buffers on
       ``scan_in`` and need more than one core cycle.
   * - ``set_max_delay 1943.3 -from hresetn -to clk_core``
     - ``func``, ``bist``
     - 2
     - The clears of both flops of ``u_ahb_reset_core``
     - ``hresetn`` also clears its synchronizer into ``clk_core``. The path
       starts after the 1,000 ps of the AHB side, so the bound is that plus
       one core cycle.
   * - ``set_disable_timing -from RESETN -to QN`` on the ten flops of the
       five reset synchronizers
     - ``func``, ``bist``
     - Not counted
     - No endpoint loses its check. The 634 register inputs in
       the fanout of these flops are timed from the synchronizers' clocks,
       and the paths from the reset pins through the clear arcs are not
       timed.
     - Through a synchronizer the clear reaches only synchronous resets,
       which take it on a later edge within the reset's minimum length, and
       the first flop of the ``hj_sync`` (``u_core_active_sync``) that
       carries the core reset on to every other use in ``hclk`` and
       ``tck``. Its release is timed from the clock.
   * - ``set_max_delay 10000`` and ``set_false_path -hold``, from
       ``rst_core_n``
     - ``shift``
     - 615 and 615
     - The eight ``ing*_ready`` ports, both clears of ``u_core_reset``,
       ``u_core_reset_ahb`` and ``u_core_reset_tap`` (6) and the data inputs
       of 601 registers: 581 in ``clk_core``, 19 in ``hclk`` (the
       handshakes and the first flop of ``u_ahb_regs/u_core_active_sync``)
       and the first flop of ``u_tap/u_core_active_sync``, which
       ``rst_core_n`` reaches directly with ``test_mode`` high
     - With ``test_mode`` high both resets bypass their synchronizers, and
       the tester holds them during a shift. Each is bounded to one shift
       cycle and has no clock edge to hold against.
   * - ``set_max_delay 10000`` and ``set_false_path -hold``, from ``trst_n``
     - ``shift``
     - 9 and 9
     - Both clears of ``u_tap_reset_core``, the six flops of
       ``u_core_ctrl/u_bist_receiver`` and the ``trst_n`` input of the
       TAP's reset gate, which ``test_mode`` holds inactive
     - As above

The 634 endpoints behind the disabled arcs are a fanout count on
run 024's final netlist (``scripts/reset_arc_fanout.tcl``, ``get_fanout
-endpoints_only`` from the ten flops' outputs), since the sign-off counts no
endpoints for a disabled arc. The constraints also set
``scan_en`` and ``test_mode`` by ``set_case_analysis`` in every mode (0 in
``func`` and ``bist``, 1 in ``shift``).

The sign-off's figures add these up differently from a count of distinct
endpoints:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (SS)
     - ``func``
     - ``bist``
     - ``shift``
   * - Endpoints covered, each exception counted alone (run 024)
     - 3,502
     - 3,502
     - 1,248
   * - Distinct endpoints under some path exception
     - 1,707
     - 1,707
     - 618

The sign-off's ``excepted_endpoints`` of 8,252 in run 024 is the sum of the
first row, so an endpoint under a ``set_max_delay`` and the
``set_false_path -hold`` on the same paths counts twice, and once more in
each mode. The distinct counts of ``func`` and ``bist`` are run 020's, whose
exceptions covered the same counts. That of ``shift`` is the union of the
fanouts of ``rst_core_n`` (615) and ``trst_n`` (9) on run 024's netlist, which
share the six flops of ``u_core_ctrl/u_bist_receiver``. The 16 ``scan_out``
ports are not timed in ``func`` and ``bist``, so 1,691, 1,691 and 618 timed
endpoints are under a path exception, 4,000 of the sign-off's
``timed_endpoints`` of 36,474 (11.0%). The ``exceptions`` figure of 32 counts each line
of the constraints that sets an exception, case analysis or disabled arc, in
every mode (13 in ``func``, 13 in ``bist``, 6 in ``shift``). The crossing
loop counts as two lines, though it applies each of its commands to three
capture clocks.

The slice has one path exception. ``set_false_path -to scan_out*`` covers
its two ``scan_out`` ports in ``func`` and in ``bist``, because the tester
strobes them only during a shift, which is timed in ``shift``. These are the
4 excepted endpoints of the slice's sign-off in run 020, and the separate
session listed the same two ports. They are not timed in those modes, so the
slice's 20,636 timed endpoints (6,878, 6,878 and 6,880) leave them out. Its
other 6 exceptions are the case analysis on ``scan_en`` and ``test_mode`` in
each mode.

Resets and test controls
------------------------

The block has three active-low resets, one for each clock domain. What each
one resets and what it leaves running is in the Interface specification
(section *Resets*). Each reset asserts at once in every domain that shares a
handshake with it and is released through a two-flop synchronizer there, so
the three can be asserted and released in any order and need not overlap. At
power-up the chip should assert all three, start ``clk_core`` and ``hclk`` and
hold ``tms`` high, then release them in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 46

   * - Reset
     - Pin
     - Minimum length
     - Requirement
   * - ``rst_core_n``
     - West edge, mid-height
     - 4 ``clk_core`` cycles
     - Asserted asynchronously at any time, with ``clk_core`` running. The
       slices leave reset in the same cycle.
   * - ``hresetn``
     - South edge
     - 2 ``hclk`` cycles
     - Released synchronously to ``hclk``, as AMBA requires. It is timed as
       an AHB input and used without a synchronizer.
   * - ``trst_n``
     - South edge
     - 10 ns
     - Asynchronous, with or without ``tck``. ``tms`` must be high when it is
       released.

``scan_en`` and ``test_mode`` must be low in mission mode and during BIST.

Scan protocol
-------------

For a scan test the tester holds ``test_mode`` high throughout. Every reset
then bypasses its synchronizer, so the tester controls all three resets
directly. While ``scan_en`` is high every flop takes its scan input and the
clock gates stay open. ``scan_en`` is high while a
pattern is shifted and low for the capture cycle. In the ``shift`` mode all
three clocks (``clk_core``, ``hclk`` and ``tck``) are driven by the tester with
the same 100 MHz waveform, rising together. A channel that crosses
between domains does so through a lockup latch. The ``tdo`` flop, which is
clocked on the falling edge of ``tck``, heads channel 1. Shift hold at FF
missed by 474 ps in run 009's sign-off. The top's clock tree has been rebuilt
for it since (Specification, section *Top clock tree*), and each seed word's
clock gate is delayed against its shadow registers in ``u_core_ctrl``. Shift
hold passes in the sign-off of runs 016 to 020 at every corner (+1.2 ps at
FF in run 020).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_core``, ``hclk``, ``tck``
     - 100 MHz, in phase
     - As the pattern gives them
   * - ``scan_in[i]``
     - Changes 2,000 ps after the rising edge at most
     - Held
   * - ``scan_out[i]``
     - Strobed on the falling edge of ``clk_core``, valid 2,000 ps before it
     - Not strobed

Scan channels
-------------

There are 16 channels, ``scan_in[i]`` to ``scan_out[i]``. Channel ``i`` runs
through a share of the top's flops, ending with its ``clk_core`` flops, into
the entry lockup latch ``u_scan_entry_<i>``, then through segment ``i mod 2``
of slice ``i div 2`` and its exit latch to ``scan_out[i]``. In run 009 the
channels hold 1,907 or 1,908 flops, so a load takes 1,908 shift cycles at
100 MHz. The falling-edge ``tdo`` flop heads channel 1, which therefore shifts
in one cycle less than its length. Twenty flops with an asynchronous reset are
in no chain: the two flops of each of the five reset synchronizers, and the
TAP's controller state, instruction register, BIST start and ``tdo_en`` flops.

The channel definition for integration is
``build/views/handoff/scan_channels.txt``. ``make views`` writes it with
``scripts/scan_channels.py``, which traces every channel in the two final
routed databases, from each ``scan_out`` port back to its ``scan_in`` port
and through the slice's own segment, and finds the ``hj_top`` clock port and
edge of every element. The file is flat, so no file of the slice is needed
beside it, and the ``MANIFEST`` in the same folder gives its SHA-256. Its
format and an example are in the Production test document (section *Channel
file*). Run on the run 009 databases, the script found 5,027 of the top's own
scan flops in its 16 channels, 3,187 in the two segments of the slice, and
the 20 flops above outside the chains.

The flow's stitch stage also writes a channel file for each level
(``build/<level>/scan_channels.txt``), from the placed database, and the
shift simulation reads those. They are not part of the hand-off.
``scripts/scan_channels.py`` compares its trace with them element by element,
with the lengths, shift cycles, inversions and segment order, and fails on any
difference, so the hand-off file describes the chains that were simulated.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the M9 straps, 1.6 um wide and
running the full height of the block, one VDD and one VSS strap in every
10.8 um. They feed the top's M8 mesh and, through it and M7 connectors, the M6
supply pins of every slice. There is no other supply connection.

The block is fed from one bump array at 50 um pitch over its whole area, VDD
and VSS alternating in a checkerboard. The array is centred on the outline,
4 columns by 14 rows, 56 bumps with 28 for each rail:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (um, from the south-west corner)
   * - Bump centres
     - x = 14.80 + 50 c (c = 0 to 3), y = 32.08 + 50 r (r = 0 to 13)
   * - Rail
     - VDD where r + c is even, so the south-west bump is VDD
   * - Pad
     - Taken as 16 um square for the IR-drop analysis, since no pad size is
       given. A smaller pad feeds fewer points of the straps and gives a
       larger drop.

The current per rail is the sign-off power of the sustained-probe workload at
SS (0.63 V) divided by the supply. The power is an estimate, because 123.7 mW
of it is the macros' 2.0 mW each (Specification, section *Macro power*).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run 009)
     - Power
     - Current per rail
     - Per bump (28)
   * - Sustained probe (estimate)
     - 134.7 mW
     - 213.8 mA
     - 7.6 mA
   * - 1.25 times sustained probe (estimate)
     - 168.3 mW
     - 267.2 mA
     - 9.5 mA
   * - Sustained probe, run 016 (estimate)
     - 135.4 mW
     - 214.9 mA
     - 7.7 mA
   * - Sustained probe, run 019 (estimate)
     - 135.6 mW
     - 215.2 mA
     - 7.7 mA
   * - Sustained probe, run 020 (estimate)
     - 135.4 mW
     - 214.9 mA
     - 7.7 mA

The static IR drop inside the block is held to 2.4% of the supply at the
sustained-probe power, 0.6% in the slice and 1.8% in the top (Specification,
section *Static IR drop*). The chip's own drop up to the bumps comes on top.

TAP and BIST
------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. Its instruction map, the IDCODE and the layout of the ``BIST_STATUS``
register (42 bits, with one fail bit for each of the 40 macros) are in the
Interface specification (section *TAP*), and ``hj_top/hj_top_tap.txt`` lists
the instruction codes, the IDCODE and the ``BIST_STATUS`` bit of each macro.
How BIST is started through the TAP, how long a fixed-time pattern must wait
before it reads the status, and a complete sequence from Test-Logic-Reset to
the status read are in the Production test document. The chip must keep
``clk_core`` running at its functional frequency during BIST, with
``scan_en`` and ``test_mode`` low.

The manufacturer field of the IDCODE (bits 11:1) is set by the ``hj_top``
parameter ``TAP_MANUFACTURER_ID``, the chip's JEDEC code, which is 0 by
default. The delivered netlists, layout and views are built with 0, and their
IDCODE is 0x1484_A001. A chip that sets its own code must build ``hj_top``
again from the RTL with that value, and the IDCODE then carries it in bits
11:1.

Netlist simulation needs the project's model of ``fakeram_256x64``
(``tb/fakeram_256x64.v``). The kit's model ORs each write into the array and
starts unknown, so BIST fails every macro with it.

Open items
----------

Both levels pass their sign-off in run 020, with nothing pending, and so do
all of the project's own checks: flat timing through both levels in every
mode (hold +1.2 ps at FF, +11.5 ps across a slice boundary), flat clock skew
(70.7 ps at SS, 56.3 ps at FF) and the slice's views against flat timing.
Chip integration should know where the margins are thin (the README lists
them):

* Top hold passes by 1.2 ps at ``hwdata[11]``, an input port path, against
  the port budget as the sign-off counts it, from the register nearest the
  mean clock arrival at each corner. The standalone SDC names one register
  for all three corners (see *Hand-off views*), which at FF stands a few
  picoseconds from the sign-off's; a chip that times the block with the
  standalone SDC at FF alone should expect the port hold slack to differ by
  that much.
* The worst slew at a slice input is 0.316 ns against 0.32 ns.
* Run 019's release 1.0 views and this layout differ: the views that
  ``make views`` writes from run 020's layout replace them.

Also:

* The views that ``make views`` writes describe the layout that it finds, so
  the top's timing views carry its present slack.
* The power of the whole block counts each slice with the power of its own
  sign-off run.
* The pad size behind the IR-drop figures is an assumption (16 um square).
