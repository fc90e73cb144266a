022: a second BIST run and data-path tests for the surviving mutants
====================================================================

Run 020's mutants check left two survivors in the top's draw over all
modules (5 and 26) and one in its control draw (93), and four in the slice's
draws (1 over all modules, 95, 96 and 107 in control). ``bist_fail`` also made
one BIST run only, so no run showed that the fail bits are cleared at a start
and set again. This run adds the tests and gives the reason for the survivors
that no port sequence can show. The RTL is that of run 020. The bench is that
of commit ``18fa6f4``, and the case files those of ``2eb1dc0``.

Second BIST run
---------------

Mutant 26 clears the fail flag of way 0 of ``u_slice_6``'s BIST engine in
every cycle, and the only fault of the bench was in slice 5. The SRAM model
now takes a second stuck-at bit with its own plusargs, which heals at a set
simulation time. ``bist_fail`` puts it at bit 40 of every macro of slice 6
until 5,000 ns. The first BIST run must name slice 5 way 3 and the five
macros of slice 6, and a second run after the heal must name slice 5 way 3
alone, so a fail flag that is not cleared at the start is seen as well as
one that is never set. The first run is read at 4,523 ns, and the run fails
if the heal comes before that read.

.. code-block:: text

   fakeram_256x64: second fault, bit 40 stuck at 0 until 5000 ns in hj_tb.dut.u_slice_6.g_way[0].u_way.u_sram
   [4523.300 ns] first BIST run: BIST_STATUS 000001111101000000000000000000000000000001 as expected
   [9183.300 ns] second BIST run: BIST_STATUS 000000000001000000000000000000000000000001 as expected
   26,all,caught,"test=bist_fail,...","rtl/hj_bist.v:111: '!rst_n || start' stuck at 1, in the logic of u_slice_6.u_bist.fail"
   BENCH FAIL at 4523.300 ns (core cycle 4792): first BIST run: BIST_STATUS 000001111001000000000000000000000000000001, expected 000001111101000000000000000000000000000001

A scratch copy of the RTL in which the slice's fail flags are cleared by reset
alone (not committed) fails the second run, with the second fault then in
way 0 of slice 6 only:

.. code-block:: text

   BENCH FAIL at 9183.300 ns (core cycle 9728): second BIST run: BIST_STATUS 000000000101000000000000000000000000000001, expected 000000000001000000000000000000000000000001

Hash inputs
-----------

Mutant 5 holds bit 15 of ``key & column`` at 0 in the hash of way 1 of
``u_slice_1``. That slice stores and finds its keys at the same wrong
addresses, so probes still hit, and only a collision that the other slices
do not have can show it. The new case ``hash_bits`` writes every seed row as
0xFF, so every key of even parity hashes to address 0 of every way, and six
such keys fill the five ways and end a chain of 32 in the stash. The
generator draws the keys until a table with any one hash term stuck at 0 or
1 (every way, key bit and address bit) ends with other counts. A slice with
such a fault inserts differently and raises the copy-mismatch flag. ``seeds``
builds the case last:

.. code-block:: text

   5,all,caught,test=seeds,"rtl/hj_h3_hash.v:21: bit 15 of 'key & column' stuck at 0 in '^(key & column)', in the logic of u_slice_1.g_way[1].u_hash.addr (Yosys's $reduce_xor, pin A, bit 15 of 32)"
   BENCH FAIL at 7319.710 ns (core cycle 7755): hash_bits: copy mismatch flag set

Displacement count
------------------

Mutant 96 was taken to start the count at 9, so that a chain would stash
after 24 moves. The mutated netlist inverts bit 3 of the count's next value
in every cycle outside reset and CLEAR, though. The count is read only in the
write cycle of a displacement, three cycles after the one before, so the
mutant's count there depends only on how many displacements the row has
made: 9, 2, 11, 4, 13, 6, 15, 24, 17 and so on. It first reads 32 at the 32nd
displacement, as the design's does. No sequence at the ports can show it,
and the Verification plan (section *Surviving mutants*) gives the reason.
The build case's ten full chains already passed under it in run 020, and in
this run every run passes under it again, the chain case included.

The build case has chains of 0 and 32 moves only, so a limit that ends a
chain early was caught only through full chains. The new case ``chain`` (seeds
on the low seven key bits, 197 rows) has chains that end in a free slot after
24, 25 and 32 moves, and ``build`` runs it after the build case. With a
scratch copy of the RTL whose count does start at 9 (not committed), the
chain case fails on its own counters:

.. code-block:: text

   BENCH FAIL at 3675.710 ns (core cycle 3893): chain: DISPLACEMENTS 370, model 472
   BENCH FAIL at 3675.710 ns (core cycle 3893): chain: STASHED 9, model 8

Results
-------

The bench passes at both levels, and gate-level simulation of the top
(``--only gatesim``, run 020's netlists) passes all 48 runs on each netlist,
with both BIST runs as expected from every start.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passing
     - Mutants, all
     - Mutants, control
     - Coverage, lines and branches
   * - hj_top, run 020 (slice as RTL)
     - 12 of 12
     - 28 of 30
     - 19 of 20
     - 98.376%, 94.970%
   * - hj_top, after (slice as RTL)
     - 12 of 12
     - 30 of 30
     - 19 of 20
     - 98.376%, 94.970%
   * - hj_slice, run 020
     - 12 of 12
     - 29 of 30
     - 17 of 20
     - 99.283%, 99.213%
   * - hj_slice, after
     - 12 of 12
     - 29 of 30
     - 17 of 20
     - 99.283%, 99.213%

Run times at RTL, from each run's log. The machine was shared and its load
rose from about 16 to 26 between the two measurements, so the simulated core
cycles and the CPU time are the steadier figures.

.. list-table::
   :header-rows: 1

   * - Run (hj_top, slice as RTL)
     - Core cycles, before
     - Core cycles, after
     - Walltime, before (s)
     - Walltime, after (s)
     - CPU, after (s)
   * - ``build``
     - 2,618
     - 4,270
     - 0.107
     - 0.154
     - 0.139
   * - ``seeds``
     - 7,120
     - 7,817
     - 0.224
     - 0.383
     - 0.252
   * - ``bist_fail``
     - 5,408
     - 10,340
     - 0.166
     - 0.384
     - 0.324
   * - All twelve
     - 167,859
     - 175,140
     - 5.404
     - 6.596
     - 5.812

The slice's bench gave 5.756 s before and 6.815 s after (CPU 5.755 and
5.696 s), over the same cycles.

Not checked
-----------

``make cases-check`` writes into ``build/``, which in this worktree is run
020's signed-off build and was not written. The generator was run into a
scratch folder instead, and all 24 case files matched the committed ones.
Gate-level simulation was run for the top only. The slice's survivors are
those of run 020 (1, and 95, 96 and 107 in control), and mutant 93 of the top
(control) has no better test yet. The second fault heals at a fixed time, so a
change that moves the first BIST run past 5,000 ns will fail ``bist_fail``
until the time is moved.
