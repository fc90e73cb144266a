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

Hand-off views
--------------

``make views`` brings both levels up to their final databases and writes the
views that integration needs into ``build/views/handoff/hj_slice/`` and
``build/views/handoff/hj_top/`` (``scripts/views.py``). Each level's folder is
emptied first. When an input is missing, for example a top that has not been
routed, that level gets no folder, the missing file is named and the command
fails. It also fails when a flow run rewrites an input while the views are
written. Every text file begins with a comment that names the script and
database that wrote it and the commit, and ``MANIFEST`` lists the SHA-256 and
source of every file, the GDS included.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - File
     - Content
     - Written by
   * - ``<level>.gds``
     - Full layout, the top's with the slices merged in
     - ``flow/final.tcl`` (KLayout), copied
   * - ``<level>.lef``
     - Abstract: outline, pins and blockages
     - Slice: the flow's abstract stage, copied. Top: ``write_abstract_lef``
       on the final database
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF, mode ``func``
     - Slice: the flow's abstract stage, copied. Top: ``write_timing_model``
       on the final database and SPEF
   * - ``<level>.v``
     - Netlist with scan stitched, without taps, fill and decap
     - ``write_verilog`` on the final database
   * - ``<level>.spef``
     - Parasitics of the final layout
     - ``extract_parasitics`` with the platform's rules
   * - ``<level>_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - Constraints of each mode, resolved as below
     - ``constraints/<level>_<mode>.sdc`` and an OpenROAD session on the
       final database
   * - ``<level>_scan_channels.txt``
     - Channel definition (see *Scan channels*)
     - The flow's stitch stage, copied
   * - ``hj_top_tap.txt``
     - TAP instruction codes, IDCODE and the ``BIST_STATUS`` bit of each
       macro
     - Generated from ``rtl/hj_tap.v`` and ``rtl/hj_params.vh``

The top's timing models are written one corner to an OpenROAD session,
because with several corners loaded the fast model gets the slow corner's
clock-to-output and would hide hold misses at the chip level. They are
written from the resolved ``func`` constraints without ``set_driving_cell``,
which ``write_timing_model`` would otherwise add into every arc. The models
describe ``func`` only, so in shift the block is timed from its netlist, SPEF
and ``shift`` constraints. The platform has one set of extraction rules, so
one SPEF serves all three corners.

The constraints under ``constraints/`` set every port budget against the mean
clock arrival at the level's registers, through ``at_mean_arrival`` from the
sign-off tool's SDC helper, which integration does not have. In the hand-off
copy each call is replaced by what it returns on the final layout: the clock
and, as ``-reference_pin``, the clock pin of the register whose arrival lies
nearest the mean at every corner. We evaluate the call in a session with all
three corners and the extracted parasitics loaded and substitute its result
in the text, rather than write the constraints back with ``write_sdc``,
because the copy then keeps the hand-written file with the reason for every
exception, where ``write_sdc`` would expand every port list and loop and drop
the comments. The copy sets its clocks propagated without condition, since it
describes the routed layout. Its header gives the chosen register's arrival
and the mean at each corner, so a tool without ``-reference_pin`` can add
that arrival to the delays instead. For the routed slice of run 006 the
``func`` copy reads:

.. code-block:: text

   #   clk_core: u_seed_regs/g_word[22].word_q[1]$_DFF_P_/CLK
   #     slow     mean    258.6   reference    258.6
   #     typical  mean    185.8   reference    185.8
   #     fast     mean    146.4   reference    146.5

Each copy is read back in a session without the helper, and the script fails
unless it reads without a warning and gives every port the same setup and
hold slack as the original.

The TAP map is generated from the RTL's instruction codes and sizing
parameters, and the script fails when they differ from the TAP table of the
Interface specification. A ``segment`` line of the top's channel file names
the block ``hj_slice``, whose flops are listed in
``hj_slice/hj_slice_scan_channels.txt``.

Netlist simulation needs the project's model of ``fakeram_256x64``
(``tb/fakeram_256x64.v``). The kit's model ORs each write into the array and
starts unknown, so BIST fails every macro with it.

Clocks
------

The block makes no clock of its own. All three clocks are inputs, driven by
the chip in ``func`` and ``bist`` and by the tester in ``shift``. They are
mutually asynchronous except in ``shift``, where they run with one waveform.
Their uncertainties and the port budgets are in the Specification (sections
*Clocks and modes* and *Port budgets*).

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

``clk_core`` must keep running while ``rst_core_n`` is asserted.

Resets and test controls
------------------------

The block has three active-low resets, one for each clock domain. Their
minimum lengths, what each resets and what it leaves running are given in the
Interface specification (section *Resets*). What the chip must provide:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Pin
     - Requirement
   * - ``rst_core_n``
     - West edge, mid-height
     - Asserted asynchronously at any time. It is synchronized inside, and
       ``clk_core`` must run during it.
   * - ``hresetn``
     - South edge
     - Released synchronously to ``hclk``, as AMBA requires. It is timed as
       an AHB input and used without a synchronizer.
   * - ``trst_n``
     - South edge
     - Asynchronous, with or without ``tck``. ``tms`` must be high when it is
       released.

``scan_en`` and ``test_mode`` must be low in mission mode and during BIST. For
a scan test ``test_mode`` is held high throughout and ``scan_en`` is high while
shifting. With ``test_mode`` high every reset bypasses its synchronizer, so
the tester controls all three resets directly.

Scan channels
-------------

There are 16 channels, ``scan_in[i]`` to ``scan_out[i]``. Channel ``i`` runs
through a share of the top's flops, ending with its ``clk_core`` flops, into
the entry lockup latch ``u_scan_entry_<i>``, then through segment ``i mod 2``
of slice ``i div 2`` and its exit latch to ``scan_out[i]``. The channels differ
in length by one flop at most, 1,907 or 1,908 flops each (run 008), so a load
takes 1,908 shift cycles at 100 MHz. The two
falling-edge flops of ``tdo`` and ``tdo_en`` head the channel that holds them.
Nineteen asynchronously reset flops (the reset synchronizers and the TAP
controller, instruction register and BIST start flop) are not in any chain.

The flow writes the channel definition at the stitch stage, after global
placement, from the placed database. The top's file is
``build/hj_top/scan_channels.txt``. It names each slice segment and refers to
the slice's own file, ``build/hj_slice/scan_channels.txt``, for the flops
inside it, so the two files together define every channel. Both have the same
format, one channel after another:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Line
     - Meaning
   * - ``channel <index> <scan_in> <scan_out> flops <count> shift <cycles> inversion <0|1> head <edge> lockups <count>``
     - Starts a channel. ``flops`` counts every flop in it, segments
       included, and ``shift`` is the cycle in which a bit that ``scan_in``
       took in cycle 0 appears at ``scan_out``, inverted when ``inversion`` is
       1. ``head`` is the clock edge of the first flop.
   * - ``flop <instance> <cell> <clock> <rise|fall>``
     - A scan flop, in shift order from ``scan_in``. The scan flops have only
       a QN output, so each one inverts.
   * - ``lockup <instance> <cell> <clock> low``
     - A lockup latch, transparent while its clock is low
   * - ``segment <instance> <scan_in pin> <scan_out pin> <block> flops <count>``
     - A hardened block's segment, as that block's own file lists it
       (top only)
   * - ``end``
     - Ends the channel
   * - ``nonscan <instance> <cell> <clock>``
     - A sequential cell kept out of the chains, listed after the last
       channel

Lines that start with ``#`` are comments, and the file's first line names the
level and the script that wrote it. For example, the slice's first segment
begins and ends like this:

.. code-block:: text

   channel 0 scan_in[0] scan_out[0] flops 1594 shift 1594 inversion 0 head rise lockups 1
     flop seed_data_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L clk_core rise
     ...
     lockup u_scan_exit_0/u_latch DLLx2_ASAP7_75t_R clk_core low
   end

In the top's file that segment appears inside channel 0 as
``segment u_slice_0 scan_in[0] scan_out[0] hj_slice flops 1594``.

TAP and BIST
------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. Its instruction map, the IDCODE value and the layout of the
``BIST_STATUS`` register (42 bits, with one fail bit for each of the 40
macros) are in the Interface specification (section *TAP*). The wait that a
fixed-time tester pattern needs between the BIST start and the status read is
derived in the Specification (section *BIST*).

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

The static IR drop inside the block is held to 2.4% of the supply at the
sustained-probe power, 0.6% in the slice and 1.8% in the top (see the
Specification, section *Static IR drop*).

Not yet delivered
-----------------

The block is not signed off. Both levels are routed and have a GDS (run
009), and the sign-off command has run on both in all three modes (run 009),
but its misses are open, among them the top's setup on a scan stitch wire,
its hold at the egress pins and inside the top, slew on 18 pins, and the
slice's IR drop. The README and
``signoff/pending`` list each with its figure. In particular:

* The views that ``make views`` writes describe that state, so the top's
  timing views carry its present slack.
* The pad size behind the IR-drop figures is an assumption (16 um square).
