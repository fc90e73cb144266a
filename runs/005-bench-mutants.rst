005: testbench, coverage and mutants on the RTL
================================================

The sign-off tool ran the testbench's twelve runs, coverage and mutants on
the RTL of both levels (``--only lock,design,bench,coverage,mutants``).

First result, commit ``f0a46c6``: eleven runs passed and ``reset_core``
failed.

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL at 20629.710 ns (core cycle 21853):
   BIST ran after a core reset 0 cycles after its start

The RTL was not at fault. The bench's reset task drove ``rst_core_n`` low and
returned to a caller that waited on the same signal in the same time step,
and the simulator then lost the falling edge for the asynchronous reset
synchronizers, so the tck domain never saw the core reset. One delta delay in
the task fixed it (commit ``729d6d5``). The same commit resets the TAP's
output-enable flop with TRST, after the project's four-state check found
``tdo_en`` unknown for about 10 ns after a minimum-length TRST.

With all runs passing, coverage passed at both levels and the top's mutants
passed, but the slice caught 25 of 30 mutants over all modules, against 26.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught
   survivor 5 (all): rtl/hj_stash.v:61: u_stash.g_entry[7].key_q[7] stuck at 0
   survivor 22 (all): rtl/hj_stash.v:61: u_stash.g_entry[6].payload_q[1] stuck at 1

The colliding keys of the case files share most of their bits, so no stash
entry held both values of every bit. The ``duplicate`` run gained a directed
stash test (commit ``8467fff``), and the slice then caught 27 of 30 and 17 of
20 in control logic. The three survivors left change no port: an inverted key
bit inside one hash (a fixed XOR on one address), the BIST port select, which
is redundant while BIST holds its chip enable, and the scan exit latch's
clock, which only a shift shows.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passing
     - Mutants, all
     - Mutants, control
     - Coverage
   * - hj_slice, before
     - 11 of 12
     - 25 of 30
     - 14 of 20
     - passes
   * - hj_slice, after
     - 12 of 12
     - 27 of 30
     - 17 of 20
     - not rerun
   * - hj_top, after
     - 12 of 12
     - passes
     - passes
     - passes
