011: tests for the slice's surviving mutants
============================================

Run 009 left three survivors in the slice's draw over all modules and three
in its control draw. Both draws were within their bars, but each survivor
needs a better test or a reason why none can exist.

.. code-block:: text

   pass all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   survivor 1 (all): rtl/hj_slice.v:90: 'cfg_phase == PHASE_BIST' stuck at 0, in the logic of mode_bist
   survivor 4 (all): rtl/hj_h3_hash.v:21: bit 9 of 'key & column' inverted in '^(key & column)', in the logic of g_way[3].u_hash.addr
   survivor 9 (all): rtl/hj_lockup.v:8: u_insert.g_queue[0].u_gate.clk stuck at 1 at pin CLK of u_scan_exit_0.u_latch
   survivor 95 (control): rtl/hj_slice.v:200: mode_bist stuck at 0 in 'mode_bist || bist_mem_ce', in the logic of g_way[0].u_way.bist_select

The RTL and the testbench were those of run 009 (the same file hashes in its
report), so its figures are the before state. A fresh run of the same
configuration was started for this record and stopped before it reported.

Exit latch clock
----------------

The testbench drove ``scan_in`` at random but never read ``scan_out``, so an
exit latch that never opens changed nothing that was checked. The ``tap`` run
now ends with a scan load. With ``scan_en`` and ``test_mode`` high, and
``hclk`` and ``tck`` following ``clk_core`` as one shift clock, it shifts
4,224 random words into the 16 channels. Each channel must then repeat its
input, with a fixed delay of at most 4,096 shift cycles and a fixed polarity,
over the last 128 cycles. In RTL a channel is only its entry and exit latches,
so the delay is 0. In a netlist it is the channel's flop count. Every domain
is reset after the load, and ``PHASE_STATUS`` must read IDLE again.

A monitor in every run also requires ``scan_out`` to change only while
``clk_core`` is low, because every channel ends on a slice exit latch that is
transparent while its clock is low. The load alone would see a latch on the
inverted clock as one more cycle of delay, and the monitor catches that case.
The top's draw had exactly that mutant, and the monitor now catches it in the
first run:

.. code-block:: text

   22,all,caught,test=ahb,rtl/hj_lockup.v:8: u_slice_0.u_insert.g_queue[0].u_gate.clk inverted at pin CLK of u_slice_1.u_scan_exit_0.u_latch

With the mutated slice of this draw, the ``tap`` run failed on survivor 9 and
passed with no mutant. The rerun of the slice's bench, coverage and mutants
then counted it as caught:

.. code-block:: text

   BENCH FAIL at 25467.130 ns (core cycle 26977): scan channel 0: scan_out does not repeat scan_in within 4096 shift cycles
   BENCH FAIL: 8 errors in test tap
   9,all,caught,test=tap,rtl/hj_lockup.v:8: u_insert.g_queue[0].u_gate.clk stuck at 1 at pin CLK of u_scan_exit_0.u_latch
   pass all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)

BIST mode compare
-----------------

Survivors 1 and 95 both leave ``mode_bist`` low, so ``bist_select`` follows
the BIST engine's chip enable alone. They differ from the design only in the
cycles of the BIST phase in which the engine is not issuing operations (the
two cycles before its first one and the drain after its last). The macros
then take the functional address, write enable and data in place of the BIST
engine's, but both chip enables are low. A probe is accepted only in PROBE,
and the core controller enters BIST only from IDLE, after its drain count and
with every slice's ``ins_busy`` low. No build row reaches a slice before the
next BUILD. No sequence at the ports that the interface specification allows
can show these two mutants. They fall in the class that the mutants check
sets aside (a RAM's pins while idle), but its analysis did not settle them at
this size.

Hash bit
--------

Inverting one input of a parity inverts the parity, so survivor 4 inverts one
address bit of way 3 at every access that uses the hash: probes, the insert
engine's reads and writes, and the victim's re-hash. The CLEAR sweep writes
all 256 words from its own counter, the seeds change only with a CLEAR, and
BIST uses its own addresses, so way 3 holds the same entries at mirrored
addresses and every port sees the same values. Only a defect at one address
could show it. The SRAM model's stuck-at fault covers every word of a macro,
so no run can. A test would need a fault at a single word, chosen by a
plusarg in ``tb/fakeram_256x64.v``, and a run that builds through way 3 and
expects the corrupted entry at its true address. The bench already has its
twelve runs, so that run would replace or extend ``bist_fail``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passing
     - Mutants, all
     - Mutants, control
     - Coverage
   * - hj_slice, run 009
     - 12 of 12
     - 27 of 30
     - 17 of 20
     - passes
   * - hj_slice, after
     - 12 of 12
     - 28 of 30
     - 17 of 20
     - passes (lines 99.3%, branches 99.2%)
   * - hj_top, run 009
     - 12 of 12
     - 27 of 30
     - 19 of 20
     - passes
   * - hj_top, after (slice as RTL)
     - 12 of 12
     - 28 of 30
     - 19 of 20
     - passes

The top's other survivors are unchanged: a hash input of one way of
``u_slice_1`` stuck at 0 (survivor 5), the clear of ``u_slice_6``'s BIST fail
flags stuck on (survivor 26, which only a fault in slice 6 would show) and the
reset value of the status handshake's acknowledge (survivor 93, control).

Not checked
-----------

Both reruns took the RTL from the working tree, in which ``rtl/hj_tap.v``
and ``rtl/hj_top.v`` carried an uncommitted change (the IDCODE manufacturer
code as a parameter, with the same IDCODE value). The scan load was run on
RTL only. Gate-level simulation of either netlist
(``gatesim``) was not run, so its delay in a netlist and the resets after it
are untested there. The load shifts at the ``clk_core`` period rather than
100 MHz, which zero-delay simulation does not distinguish.
