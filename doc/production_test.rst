Production test
===============

``hj_top`` is tested in production through two sets of pins. The IEEE 1149.1
TAP (``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``) runs the
March C- memory BIST of all 40 SRAM macros (8 slices of 5 ways) and reads its
result. The 16 scan channels (``scan_in[15:0]``, ``scan_out[15:0]``, with
``scan_en`` and ``test_mode``) reach every scan flop of the top and of the
eight slices. This page gives what a tester or a chip-level test program
needs for both. The hardware behind it is described in the Specification
(section *Production test*).

TAP
---

The TAP has a 4-bit instruction register and no boundary scan register.
Instructions and data are shifted least significant bit first. TDI and TMS
are sampled on the rising edge of ``tck``, and TDO changes on the falling
edge. ``tdo_en`` is high while the controller is in Shift-IR or Shift-DR. In
every other state the value on ``tdo`` has no meaning.

``trst_n`` puts the controller in Test-Logic-Reset and loads ``IDCODE`` into
the instruction register, asynchronously and with or without ``tck``. Five
rising edges of ``tck`` with TMS high reach the same state. ``tms`` must be
high when ``trst_n`` is released. While ``test_mode`` is high, ``trst_n`` has
no effect on the TAP.

Instructions
~~~~~~~~~~~~

Capture-IR loads ``0001``, so the first four bits out of Shift-IR are 1, 0, 0,
0. Every code that is not listed selects the bypass register, like
``BYPASS``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 10 38

   * - Code
     - Instruction
     - Data register
     - Length
     - Capture-DR and Update
   * - ``0001``
     - ``IDCODE``
     - Identification
     - 32
     - Captures the IDCODE value. It is the instruction after reset.
   * - ``1111``
     - ``BYPASS``
     - Bypass
     - 1
     - Captures 0
   * - ``1000``
     - ``BIST``
     - Bypass
     - 1
     - Captures 0. Update-IR of this code starts one BIST run.
   * - ``1001``
     - ``BIST_STATUS``
     - BIST status
     - 42
     - Captures done, running and the 40 fail bits

Update-DR has no effect for any instruction, because none of the data
registers has an update stage. Bits shifted into a register are lost at the
next Capture-DR.

The IDCODE is built from four fields:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Value
   * - 31:28
     - Version
     - 1
   * - 27:12
     - Part number
     - 0x484A
   * - 11:1
     - Manufacturer
     - The JEDEC manufacturer code, from the ``hj_top`` parameter
       ``TAP_MANUFACTURER_ID`` (11 bits, the bank count in bits 10:7 and the
       identity code without parity in bits 6:0). It is 0 by default, which
       chip integration must replace with its own code.
   * - 0
     - Fixed
     - 1

With the default manufacturer field the IDCODE is 0x1484_A001. The delivered
netlists are built with that default. A chip that sets
``TAP_MANUFACTURER_ID`` must synthesize the TAP with it, and a tester then
reads bits 11:1 with the new value. For example, a code of 0x27B gives
0x1484_A4F7.

BIST start
~~~~~~~~~~

An Update-IR that loads ``BIST`` raises a start request in the ``tck``
domain. It is ignored while an earlier request is still in its handshake with
the core, and during the first two ``tck`` cycles after the core reset ends
as seen in the ``tck`` domain. The core takes the request in IDLE, after any
phase request that is already pending, and a start made in another phase waits
until software returns the core to IDLE. All slices then run March C- in step,
2,560 core cycles (2.41 us). After the run the core makes an automatic CLEAR
and returns to IDLE.

A fixed-time tester pattern that starts BIST with the core in IDLE must wait
at least 128 ``tck`` cycles in Run-Test/Idle after the Update-IR before it
loads ``BIST_STATUS``. That wait is derived in the Specification (section
*BIST*).

BIST status register
~~~~~~~~~~~~~~~~~~~~

The status register is loaded in Capture-DR from two-flop synchronizers in
the ``tck`` domain, so it shows the core's state two to three ``tck`` cycles
late. Done, running and the fail bits stay as they are until the next start
or a core reset, which clears them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Meaning
   * - 0
     - Done. Set when every slice has finished, cleared by the next start or
       a core reset.
       It reads 0 while a start request is crossing to the core.
   * - 1
     - Running. Set from the start until every slice is done.
   * - 2 to 41
     - Fail bit of one macro, set when any read of that macro returned a
       wrong word during the run. Every fail bit reads 0 while done is 0.

The fail bit of way ``w`` of slice ``s`` is bit ``2 + 5 s + w``. Slice ``s``
is instance ``u_slice_<s>``, and its way ``w`` is the macro
``g_way[<w>].u_way/u_sram`` inside it.

.. list-table::
   :header-rows: 1

   * - Slice
     - Way 0
     - Way 1
     - Way 2
     - Way 3
     - Way 4
   * - ``u_slice_0``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``u_slice_1``
     - 7
     - 8
     - 9
     - 10
     - 11
   * - ``u_slice_2``
     - 12
     - 13
     - 14
     - 15
     - 16
   * - ``u_slice_3``
     - 17
     - 18
     - 19
     - 20
     - 21
   * - ``u_slice_4``
     - 22
     - 23
     - 24
     - 25
     - 26
   * - ``u_slice_5``
     - 27
     - 28
     - 29
     - 30
     - 31
   * - ``u_slice_6``
     - 32
     - 33
     - 34
     - 35
     - 36
   * - ``u_slice_7``
     - 37
     - 38
     - 39
     - 40
     - 41

A BIST run
----------

The sequence below reads the IDCODE, runs BIST and reads its status, starting
in Test-Logic-Reset with the core in IDLE and ``scan_en`` and ``test_mode``
low. Each column lists one value for each rising edge of ``tck``, first to
last. TDI is shown as 0 where its value is not used. TDO is given only for
the edges in Shift-IR and Shift-DR, where it is the value that the tester
samples at that rising edge, and is shown as ``-`` elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 22 26

   * - Step
     - Edges
     - TMS
     - TDI
     - TDO
   * - Test-Logic-Reset to Run-Test/Idle
     - 1
     - 0
     - 0
     - ``-``
   * - Read IDCODE
     - 37
     - 1 0 0, 0 (31 times), 1, 1 0
     - 0
     - ``- - -`` then 1000 0000 0000 0101 0010 0001 0010 1000, then ``- -``
   * - Load ``BIST``
     - 10
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 0 0 0 1, 0 0
     - ``- - - -`` then 1 0 0 0, then ``- -``
   * - Wait in Run-Test/Idle
     - 128
     - 0
     - 0
     - ``-``
   * - Load ``BIST_STATUS``
     - 10
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 1 0 0 1, 0 0
     - ``- - - -`` then 1 0 0 0, then ``- -``
   * - Read the status
     - 47
     - 1 0 0, 0 (41 times), 1, 1 0
     - 0
     - ``- - -`` then 1 0 and 40 zeros, then ``- -``

The whole sequence takes 233 ``tck`` cycles, 4.66 us at 20 ns. The last
rising edge of the load of ``BIST`` is the one that enters Run-Test/Idle, so
the TAP spends 129 cycles there before it leaves for ``BIST_STATUS``. A
passing block gives done 1, running 0 and no fail bit. When a macro fails,
its bit from the table above reads 1. For example, with a stuck bit in way 2
of ``u_slice_5`` the status read gives 1 0 first and a 1 as its 30th bit
(bit 29). If done reads 0, the run has not finished, and the tester reads the
status again later rather than starting BIST anew. After a core reset BIST
must be started again.

Scan
----

A scan test holds ``test_mode`` high throughout. ``scan_en`` is high while the
channels shift and low in the capture cycle. With ``test_mode`` high every
reset bypasses its synchronizer, so the tester controls the three resets
directly, and the TAP ignores ``trst_n``. The clock gates take ``scan_en`` on
their test enable, so every flop is clocked during shift. The shift itself
does not depend on the resets, which our shift simulation holds at 0 with
every other input.

During shift the tester drives ``clk_core``, ``hclk`` and ``tck`` with one
waveform at 100 MHz (10 ns). Every scan flop shifts on the rising edge, with
one exception. ``u_tap/tdo`` is a falling-edge flop (``SDFL``) of ``tck``
and heads channel 1, so it takes its bit at the falling edge of the first
shift cycle and that channel's first bit reaches ``scan_out`` one cycle
earlier than its length. A lockup latch, transparent while its clock is low
and clocked by the launching side, stands at every change of clock domain
(``u_scan_lockup_<i>_0`` in the top), at every slice entry
(``u_scan_entry_<i>/u_latch`` in the top) and at every slice exit
(``u_scan_exit_<j>/u_latch`` in the slice).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Timing in shift
   * - ``scan_in[i]``
     - Taken at the rising edge of the shift clock. The shift constraints
       let the tester change it up to 2 ns after the previous rising edge.
   * - ``scan_out[i]``
     - Driven through the slice's exit latch, which opens at the falling edge
       of ``clk_core``. It is constrained against the falling edge with 2 ns
       left for the tester.

Our shift simulation changes ``scan_in`` 1 ns after the rising edge and
samples ``scan_out`` 1 ns before the next rising edge. A bit that
``scan_in[i]`` takes in shift cycle 0 is at ``scan_out[i]`` in the cycle given
as the channel's ``shift``, inverted when its ``inversion`` is 1, because every
scan flop has only an inverting output. In the run 009 layout the channels
hold 1,907 or 1,908 flops, so one load takes 1,908 shift cycles (19.08 us).
Twenty flops with an asynchronous reset are kept out of the chains: the two
flops of each of the five reset synchronizers, and the TAP's controller state,
instruction register, BIST start and ``tdo_en`` flops.

Channel file
~~~~~~~~~~~~

``scripts/scan_channels.py`` writes the channel definition for hand-off as
``build/views/handoff/scan_channels.txt``. It traces every channel in the two
final routed databases, from each ``scan_out`` port back through buffers,
inverters, flops, latches and the slice's own segment to its ``scan_in``
port, and finds each element's clock by tracing its clock pin back to a port
of ``hj_top``. The file is flat, so it describes every channel of the chip's
view of the block without the slice's own file. Instance names are those of
the level that holds the element. The script compares the result with the
channel files that the flow's stitch stage writes and that
``scripts/scan_shift_sim.py`` shifts through, element by element, with the
lengths, shift cycles, inversions and segment order, and fails on any
difference.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Line
     - Meaning
   * - ``channel <index> <scan_in> <scan_out> flops <count> shift <cycles> inversion <0|1> segments <count> lockups <count>``
     - Starts a channel. ``flops`` counts every flop in it. ``shift`` and
       ``inversion`` are as described above.
   * - ``segment <number> <instance> <module> <from> <to> flops <count> lockups <count>``
     - A stretch of the channel inside one level, in shift order from 0.
       The top's own stretch has ``hj_top`` as instance and runs from the
       ``scan_in`` port to a slice's pin. A slice segment names the slice
       instance and its ``scan_in`` and ``scan_out`` pins.
   * - ``flop <instance> <cell> <clock> <rise|fall>``
     - A scan flop of the segment above, with the ``hj_top`` clock port that
       drives it and the edge on which it shifts
   * - ``lockup <instance> <cell> <clock> <low|high>``
     - A lockup latch, transparent while its clock is low (or high)
   * - ``end``
     - Ends the channel
   * - ``nonscan <instance path> <cell> <clock>``
     - A sequential cell outside the chains, after the last channel

Lines that start with ``#`` are comments, and the first of them names the
script, the databases and the commit. Channel 1 of the run 009 layout begins,
and enters its slice, like this:

.. code-block:: text

   channel 1 scan_in[1] scan_out[1] flops 1908 shift 1907 inversion 0 segments 2 lockups 3
     segment 0 hj_top hj_top scan_in[1] u_slice_0/scan_in[1] flops 315 lockups 2
       flop u_tap/tdo$_DFF_N_ SDFLx1_ASAP7_75t_L tck fall
       flop u_tap/ir_shift\[2\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L tck rise
       ...
       lockup u_scan_lockup_1_0 DLLx1_ASAP7_75t_R tck low
       ...
       lockup u_scan_entry_1/u_latch DLLx1_ASAP7_75t_R clk_core low
     segment 1 u_slice_0 hj_slice scan_in[1] scan_out[1] flops 1593 lockups 1
       ...

What was checked
----------------

The TAP sequence above is the one that ``scripts/bist_netlist_sim.py``
drives into the final netlists of the run 009 layout, with a load of
``BYPASS`` between the IDCODE read and the BIST start, and its log holds every
rising edge with TMS, TDI and TDO. The clean run read IDCODE 0x1484_A001,
``0001`` from every Capture-IR, the bypass bits one edge late behind a
captured 0, and a status of done 1, running 0 and no fail bit, captured
2.8 us after the edge that raised the start request. Runs with a stuck bit in way 4 of
``u_slice_7``, way 2 of ``u_slice_5`` and way 0 of ``u_slice_0`` each set
exactly the fail bit of that macro (bits 41, 29 and 2). A non-zero
``TAP_MANUFACTURER_ID`` was checked in RTL simulation of ``hj_tap`` only.

The channel file was written from the run 009 databases and agreed with the
flow's channel files in all 16 channels. The scan timing at the pins rests on
the ``shift`` constraints and the shift simulation, not on a tester.
