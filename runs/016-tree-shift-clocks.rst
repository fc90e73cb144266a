016: shift clocks at the tree stage, a full route after the ECO, and the slice signed off again
===============================================================================================

Run 015's ECO put 1,088 cells into the routed top's crowded strips and its
incremental detailed route stopped with 3,568 markers. Commit ``5039199``
moves the seed word gates' delay cells and the shift hold repair to the
session after the tree, where placement and the full route take them, with
the allowances for routing that run 015 measured. The ECO then adds only
what the routed top still needs. Run 016 rebuilt the top from its floorplan
on the slice views of run 015, at 8 threads, and ran the sign-off of both
levels in full with ``--record``. Its ECO ran first with the flow of commit
``9b9fe8c`` and then, after the change below, with that of ``e850ee0``,
which made the layout that was signed off.

The tree stage's shift session:

.. code-block:: text

   worst slack min -84.10                                     (shift, before)
   Shift clocks: 180 delay cells in front of the seed word gates
   Shift clocks: 1057 port registers of 3330, 520 under 8 east taps; port skew 46.9 / 34.7 ps at SS / FF
   Shift clocks: 0 delay cells in front of each east tap
   [INFO RSZ-0032] Inserted 908 hold buffers.
   worst slack min 3.48

Global route had no overflow, setup -0.01 ps and hold +5.01 ps. The detailed
route ended with no marker. On the routed top the ECO's shift session found
that the seed gates needed no more cells, while the east taps needed two,
which the allowance for the south strip had not predicted:

.. code-block:: text

   worst slack min -31.83                                     (shift, routed)
   Shift clocks: 0 delay cells in front of the seed word gates
   Shift clocks: 1057 port registers of 3330, 520 under 8 east taps; port skew 61.9 / 38.2 ps at SS / FF
   Shift clocks: 2 delay cells in front of each east tap
   [INFO RSZ-0032] Inserted 116 hold buffers.                 (shift)
   [INFO RSZ-0038] Inserted 208 buffers in 216 nets.          (func, slew, estimated on M3 and M4)
   [INFO RSZ-0032] Inserted 57 hold buffers.                  (func)
   worst slack max 16.43 / worst slack min 5.00               (func, before the route)

Routed only around its 399 cells, the ECO's detailed route again stopped,
with 4,971 markers in the west and east strips. The ECO now routes every net
again from its guides (commit ``e850ee0``), and that route ended clean
as the route stage does:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11886.
   [INFO DRT-0199]   Number of violations = 2457.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The slice was signed off again on its unchanged layout, with the testbench
of commit ``4321db7``:

.. code-block:: text

   SIGNOFF PASS hj_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off:

.. code-block:: text

   fail setup/func/SS: -0.041853 ns (at least 0), u_slice_7/bist_fail[3] to u_bist_ctrl/fail_in[38]$_SDFF_PN0_/D; 1 of 11563 endpoints miss
   fail slew/func/SS: 7 pins over; worst u_slice_0/build_key[18] 0.3568 ns (at most 0.32), u_slice_0/cfg_seed_addr[2] 0.3422 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row hj_top:clocks: remove the row
   fail pending/*: nothing fails under the pending row hj_top:levels: remove the row
   note: each hj_slice counts with the 15.43 mW of its own run
   SIGNOFF FAIL hj_top (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical

The two rows are removed from ``signoff/pending``, and the slack and
electrical rows give run 016's figures.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Run 013
     - Run 016
   * - Setup, worst, SS
     - -11.7 ps (1 endpoint)
     - -41.9 ps (1 endpoint)
   * - Hold in func and bist, FF
     - -21.9 ps (2 endpoints)
     - met (+1.0 ps)
   * - Hold in shift, FF
     - -52.4 ps (1,288 endpoints)
     - met
   * - Port skew at clk_core's port registers, SS
     - 56.2 ps (at most 47)
     - passes
   * - Slew over 0.32 ns, SS
     - 13 pins, worst 0.52 ns
     - 7 pins, worst 0.357 ns, all at inputs of slices 0 and 7
   * - Levels (the slice's own sign-off of the same GDS)
     - fails
     - passes
   * - Power, sustained-probe window
     - 11.29 mW (slices counted as 0)
     - 135.4 mW (eight slices at 15.43 mW each)
   * - Static IR drop, top share
     - 0.68%
     - 1.05% (6.64 mV)
   * - Cells, routed
     - 23,689
     - 25,531
   * - Utilization
     - 79.8%
     - 80.0%

The slew misses are inputs of the end slices on the broadcast nets. The
ECO's slew repair estimated the nets that it rebuilt on M3 and M4 and left
none over in its own count, but the full route after it put some of them
lower still. The setup miss is the 600 um net from slice 7's BIST fail flag
to the south strip on five repeaters. The ECO repaired setup to +16.4 ps on
the extracted route and then routed every net again, which made this net
41.9 ps slower; no timing repair follows that route. Both need one more
extraction and repair after the ECO's route, with a route of only the
changed nets, which the strips did not allow in runs 015 and 016.

Own checks
----------

``make own-checks`` on run 016's sign-off outputs of both levels:

.. code-block:: text

   PASS  macro_power/hj_top: macro power 123.4224 mW against 8 slices x 15.4278 mW of the slice's run + 0.0000 mW of their own Liberty = 123.4224 mW; 0 SRAMs outside the slices
   PASS  ir_drop/sum: 0.506% + 1.054% = 1.560% at the sustained-probe power (at most 2.4%, which is 3% at 1.25 times that power)
   PASS  hold_buffers/hj_top: 4252 buffers named ^hold\d+$, 310.0 of 4024.3 um2, 7.70% (under 8%)
   PASS  stitch_wire/hj_top: 20250 of 355326 um routed signal wire, 5.70% over 5089 scan nets, ...
   PASS  skew/FF: 84.6 ps over 28842 registers (25512 in the slices), ... (at most 100 ps)
   FAIL  skew/SS: 125.2 ps over 28842 registers (25512 in the slices), from 473.2 ps at u_slice_0/u_seed_regs/g_word[21].word_q[18]$_DFF_P_/CLK to 598.4 ps at u_counters/build_in$_SDFF_PN0_/CLK (at most 100 ps)
   FAIL  func/SS/setup: worst slack -45.2 ps, total -45.2 ps, 1 of 67305 endpoints failing, worst across a slice boundary -45.2 ps
   FAIL  func/SS/hold: worst slack -17.7 ps, total -191.3 ps, 56 of 67305 endpoints failing, worst across a slice boundary 9.6 ps
   FAIL  func/FF/hold: worst slack -30.4 ps, total -4933.9 ps, 648 of 67305 endpoints failing, worst across a slice boundary -4.7 ps
   FAIL  shift/FF/hold: worst slack -30.4 ps, total -5021.0 ps, 654 of 67296 endpoints failing, worst across a slice boundary -4.7 ps
   PASS  SS/setup_rising: 2816 values, 0 more than 10 ps off; worst -3.8 ps at u_slice_6/probe_key[24] fall (Liberty -29.0, flat -25.3)
   PASS  FF/hold_rising: 2816 values, 0 more than 5 ps off; worst +3.5 ps at u_slice_6/probe_key[4] fall (Liberty 93.0, flat 89.5)
   FAIL  SS/max_clock_tree_path: 16 values, 2 more than 5 ps off; worst +5.2 ps at u_slice_6/clk_core fall (Liberty 269.2, flat 264.0)
   FAIL  FF/rising_edge: 1216 values, 1216 more than 5 ps off; worst +13.0 ps at u_slice_6/bist_fail[1] rise (Liberty 197.6, flat 184.6)

The macro power of the top now counts the slices, because the top's run read
the slice's passing run (the ``levels`` check). The flat hold misses at FF
start at input ports (``scan_in[8]`` into a shadow register is the worst,
``ing1_key[0]`` into ``u_ingress/lane_key[32]`` the next), which the top's
sign-off times as passing. The flat run refers the port budgets to the mean
arrival of every register, the slices' included, and this was not separated
further. The flat skew at SS rose from 95.6 ps (run 013) to 125.2 ps, with
the south strip's registers latest. The ECO's full route also routed the
clock nets again, and whether that alone moved the south strip was not
checked.

The damaged-input cases were rejected, 14 of 14. ``make own-checks`` ended
with ``own-checks failed: own-flat-timing own-liberty own-targets``.

BIST through the TAP on the final netlists passed all 18 items (the clean
run, and the stuck bits in slice 7 way 4, slice 5 way 2 and slice 0 way 0,
each named by its own bit), and the scan shift simulation passed at the
slice (2 of 2 channels) and the top (16 of 16). ``make views`` wrote every
view of both levels and the scan channel file from run 016's layout.

Word fault for the hash survivor
--------------------------------

Survivor 4 inverts one address bit of way 3 at every access that hashes, so
way 3 keeps its entries at mirrored addresses. While every word of a macro
behaves alike, no port can tell. We gave the macro model a fault at one word.
``+stuck_word=N`` narrows the stuck bit of ``+stuck_macro=`` to word ``N``.
Without it the bit is stuck in every word, and the model prints the same line
as before.

The bench already has twelve runs, so ``bist_fail`` carries the new check.
Its fault is now bit 17 at 1 in word 77 of way 3 of ``u_slice_5``. BIST must
still name that macro alone. The run then writes seeds under which every way
but way 3 ignores key bits 31:24 and requests CLEAR. Three keys that differ
from a fourth only in those bits fill ways 0 to 2 at the fourth key's
addresses, so the fourth is built into way 3. It is picked so that
``H3_3(key)`` is 77, with payload bit 17 at 0. Every key and four absent ones
are probed on every lane. Lane 5 must return that payload with bit 17 set, and
every other lane the payload as built. If way 3's hash is off by any address
bit, the entry lands in a good word and lane 5 returns the clean payload:

.. code-block:: text

   fakeram_256x64: bit 17 of word 77 stuck at 1 in hj_tb.dut.u_slice_5.g_way[3].u_way.u_sram
   [4523.300 ns] BIST names slice 5 way 3
   BENCH FAIL at 4979.498 ns (core cycle 5276): lane 5 row 4d98b1d3: hit 1 payload 0784f58b, expected hit 1 payload 0786f58b
   4,all,caught,"test=bist_fail,stuck_macro=u_slice_5.g_way_3,stuck_bit=17,stuck_value=1,stuck_word=77","rtl/hj_h3_hash.v:21: bit 9 of 'key & column' inverted in '^(key & column)', in the logic of g_way[3].u_hash.addr (Yosys's $reduce_xor, pin A, bit 9 of 32)"

With no mutant, the run passes on both levels' benches. The bench's model
applies the fault to probes only. A key or valid bit at 0 works the same way
(with bit 40 at 0 the stored key differs, lane 5 must miss, and survivor 4
then hits there). A valid bit stuck at 1 would change the inserts of slice 5
alone, so the run refuses it.

BIST mode compare
-----------------

Survivors 1 and 95 are one change. ``mode_bist`` feeds nothing but
``bist_select``, so both leave the wrapper's select following the BIST
engine's chip enable alone. Run 011 showed that no sequence at the top's ports
reaches the cycles where this matters. We found no test that catches them
and keeps to the bench's rules either. At the slice's own ports they show
only when ``cfg_clear`` pulses while ``cfg_phase`` is BIST. The design then
keeps the table, because its sweep writes go to the idle BIST port, while the
mutant clears it. A short slice-level simulation outside the project confirmed
this. The top never makes that sequence, and the slice port table does not
give its outcome. A bench monitor on each way's select would catch both, but
the bench drives ``hj_top`` through its ports alone. The mutants check also
requires a bench that does not reach inside ``dut``, and the bench has to run
on the netlists, where the select no longer exists. The two stay as
survivors. Survivor 107 of the control draw (``bist_ce`` stuck at 1 in the
wrapper's chip enable mux) falls in the same window. The macros are then read
in BIST's idle cycles, and nothing uses the data.

Mutants, before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passing
     - Mutants, all
     - Mutants, control
     - Coverage, lines and branches
   * - hj_slice, before
     - 12 of 12
     - 28 of 30
     - 17 of 20
     - 99.283%, 99.213%
   * - hj_slice, after
     - 12 of 12
     - 29 of 30
     - 17 of 20
     - 99.283%, 99.213%
   * - hj_top, run 011 (slice as RTL)
     - 12 of 12
     - 28 of 30
     - 19 of 20
     - passes
   * - hj_top, after (slice as RTL)
     - 12 of 12
     - 28 of 30
     - 19 of 20
     - not run

The remaining survivors of the slice are 1 (all) and 95, 96 and 107
(control). The top's are those of run 011: survivor 5 (a hash input of way 1
of ``u_slice_1`` stuck at 0), 26 (the clear of ``u_slice_6``'s BIST fail
flags stuck on) and 93 (control, the reset value of the status handshake's
acknowledge). The top's draw is per instance, so the word fault in slice 5
does not reach survivor 5.

The slice's figures are those of its full sign-off in this run, which
includes gate-level simulation. The top's row comes from its bench and
mutants run with the slice as RTL, before the top's full sign-off below. The
top's mutants were not rerun before the change, so its before row is the
figure recorded in run 011.
