017: a threshold-voltage trim after the ECO's full route
=========================================================

Run 016's ECO repaired setup and slew on the extracted route, then routed
every net again, and nothing was repaired after that route. Its sign-off
missed setup by 41.9 ps on the 600 um net from ``u_slice_7/bist_fail[3]`` to
``u_bist_ctrl/fail_in[38]`` and slew on 7 slice inputs. Commit ``1a7f0b2``
adds two sessions at the end of the ECO stage: a fresh extraction of the
final route, and a trim that moves cells of every path under the setup
margin, and the driver of every pin over its slew limit, to a faster
threshold voltage while every hold check through the cell stays above the
5 ps margin. The flavours share their layout, so no wire moves. Run 017
reran the top's ECO and final stages at 8 threads; the ECO's earlier
sessions repeated run 016 to the cell (0 more seed cells, 2 at each east
tap, 116 and 57 hold buffers, 208 slew buffers, 0 router markers).

.. code-block:: text

   worst slack max -41.85                 (flow's extraction of the ECO's route, func, SS)
   Trim: u_bist_ctrl/wire1834 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
   Trim: u_bist_ctrl/wire1834 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   ...                                    (5 repeaters and the AND2 of the path, 7 slew drivers)
   worst slack max 17.86
   worst slack min 1.60
   u_slice_0/build_key[18]               320.00  348.60  -28.60 (VIOLATED)
   u_slice_0/cfg_seed_addr[2]            320.00  334.35  -14.35 (VIOLATED)
   u_slice_0/cfg_seed_data[31]           320.00  330.25  -10.25 (VIOLATED)
   u_slice_7/build_payload[9]            320.00  320.22   -0.22 (VIOLATED)

The flow's extraction gave the sign-off's figures of run 016 to the
picosecond (-41.85 ps and 0.35682 ns at the same pins).

Sign-off of the top:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_slice_0/build_key[18] 0.3486 ns (at most 0.32), u_slice_0/cfg_seed_addr[2] 0.3343 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row hj_top:slack: remove the row
   SIGNOFF FAIL hj_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes in every mode and corner (+17.9 ps at SS), hold stays at
+1.0 ps, and every other figure of run 016 holds. The slack row is removed
from ``signoff/pending`` and the electrical row gives the 4 pins. Their
drivers are SLVT ``BUFx16f`` cells now, so a further fix needs a buffer on
each net and a route.

Flat timing and the targets that it feeds, on run 017's sign-off outputs:

.. code-block:: text

   PASS  func/SS/setup: worst slack 18.9 ps, total 0.0 ps, 0 of 67305 endpoints failing, worst across a slice boundary 18.9 ps
   FAIL  func/FF/hold: worst slack -30.4 ps, total -4933.9 ps, 648 of 67305 endpoints failing, worst across a slice boundary -4.7 ps
   FAIL  skew/SS: 125.2 ps over 28842 registers (25512 in the slices), ... (at most 100 ps)
   PASS  hold_buffers/hj_top: 4252 buffers named ^hold\d+$, 310.0 of 4024.3 um2, 7.70% (under 8%)
   PASS  macro_power/hj_top: macro power 123.4224 mW against 8 slices x 15.4278 mW of the slice's run + 0.0000 mW of their own Liberty = 123.4224 mW; 0 SRAMs outside the slices

The slice views against flat timing give run 016's lines. The scan shift and
BIST netlist simulations were not run again, since the trim changes no
connection. ``make views`` wrote every view of both levels again from run
017's layout.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Run 016
     - Run 017
   * - Setup, worst, SS
     - -41.9 ps (1 endpoint)
     - +17.9 ps
   * - Slew over 0.32 ns, SS
     - 7 pins, worst 0.357 ns
     - 4 pins, worst 0.349 ns
   * - Flat setup, SS
     - -45.2 ps
     - +18.9 ps
   * - SLVT share, top
     - 0.8% (192 cells)
     - 0.8% (205 cells)
