019: make signoff in a fresh clone, the release run
===================================================

``make signoff`` ran in a fresh clone on an empty build folder, with the
flow at 8 threads and the sign-off runs at 12 processes
(``SIGNOFF_CORES=12``). It started at commit ``2a5b2b3`` and was
fast-forwarded twice, each time after the top's ECO stage had shown a hold
miss and before any later stage had started, to the two commits that add
the hold trims (``1c62373`` and ``e80a1b7``). Those commits change only the
top's ECO scripts and the flow's list of them, so ``flow/run.py`` reran the
top's ECO and final stages and kept every other stage of the clone, each of
which it had built from empty at ``2a5b2b3`` with the same inputs. The
``--release`` runs of both levels followed in the same clone, each with its
own ``--out``.

The first pass
--------------

The slice's stages gave the layout of the main build's slice to the byte
(the same stage keys, DEF, LEF and Liberty of every corner), and the top's
placement equalled run 018's. The top's tree stage did not: from the same
inputs its shift session inserted 909 hold buffers where run 016's had
inserted 908, so the hold repair at 8 threads is not exactly repeatable. Its
ECO then ended differently from run 018's:

.. code-block:: text

   [INFO RSZ-0038] Inserted 438 buffers in 358 nets.          (run 018: 449 in 363)
   [INFO RSZ-0032] Inserted 62 hold buffers.                  (run 018: 57)
   worst slack max 18.70 / worst slack min 5.05               (func, before the full route)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -32.42 / worst slack min -2.35             (the ECO's extraction of the full route)
   worst slack max 14.60 / worst slack min -2.35              (after the trim)

The full route had moved func hold by 7.4 ps from the 5 ps that the repair
left, against 4.2 ps in run 018, and shift hold on the same layout read
+0.66 ps. Nothing after the full route repaired hold, so the run was stopped
during the slice's sign-off.

Hold trims after the full route
-------------------------------

``flow/hj_top/vt_trim.tcl`` now holds the threshold-voltage procedures of
the ECO's last sessions. ``trim_hold`` takes each hold path under 2 ps (the
margin of ``flow/eco.tcl`` on extracted parasitics) and moves its cells one
flavour slower, the launching flop first, while that helps the path and
every setup check through the cell keeps the 10 ps setup margin. A new
session, ``flow/hj_top/eco_trim_shift.tcl``, runs it in ``shift`` with the
ungated sequential libraries, ahead of ``eco_trim.tcl``, which runs it in
``func`` after its setup and slew trims. In the rerun of the ECO stage:

.. code-block:: text

   worst slack min -2.35                                      (shift session, before)
   Trim: u_core_ctrl/g_shadow[3].way_seed[160]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for the hold at u_core_ctrl/g_shadow[3].way_seed[179]$_DFF_P_/SI
   Trim: u_ahb_regs/g_seed[29].seed_word[16]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for the hold at u_core_ctrl/g_shadow[3].way_seed[176]$_DFF_P_/D
   ...                                                        (6 flops in all)
   worst slack min 2.25                                       (shift session, after)
   worst slack min 2.90                                       (func session, before and after)
   worst slack max 14.60                                      (func session, after the setup trim)

After its swaps the shift session reported a worst setup slack of
-5,975 ps. A fresh session on the database that it wrote reads +2,382 ps
in ``shift`` with the same libraries and constraints, and the sign-off's
figures below agree with the fresh session. The figure that the session
prints after its swaps is therefore not used; the cause inside OpenSTA's
incremental update was not looked into.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS hj_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        57 of 57 items passed      setup/func/SS: 0.026417 ns (at least 0), ing7_phase to u_ingress/lane_probe[7]$_SDFF_PN0_/D
                                                 hold/func/FF: 0.00108 ns (at least 0), hwdata[11] to u_ahb_regs/g_seed[35].seed_word[11]$_DFF_P_/D
                                                 hold/shift/SS: 0.018037 ns, scan_in[2] to u_ahb_regs/g_seed[10].seed_word[23]$_DFF_P_/SI
   PASS  electrical   19 of 19 items passed      slew/func/SS: 0 pins over; worst u_ingress/lane_row[184]$_DFF_P_/SI 0.2892 ns (at most 0.32)
   PASS  ir           2 of 2 items passed        drop/VSS: 1.0544 % (at most 1.8), 6.64 mV at u_slice_7
   SIGNOFF PASS hj_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures equal run 016's (setup +14.5 ps, hold +2.8 ps, IR
0.506%, 15.43 mW, mutants 29 of 30). The top's worst setup and hold are at
input ports, whose budgets count from the mean clock arrival of the top's
registers. The flow's extraction reads the worst setup at the same endpoint
(``u_ingress/lane_probe[7]``, from ``ing7_phase``) at +14.6 ps, against the
sign-off's +26.4 ps. Both read the same SDC, whose port budgets take a
reference register by the mean arrival; the 11.8 ps between the two
readings of that port path was not looked into. The worst internal path in the flow's reading is +26.9 ps (into
``u_slice_7/rst_n``). Shift setup is +2,393.8 ps at SS, as the fresh session
read. Both runs were recorded into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Run 018 (main build)
     - Run 019 (release)
   * - Setup, worst, SS
     - +11.2 ps
     - +26.4 ps
   * - Hold, worst (FF)
     - +0.8 ps
     - +1.1 ps
   * - Slew, worst, SS
     - 0.293 ns
     - 0.289 ns
   * - Cells, cell area
     - 25,772, 4,086.0 um2
     - 25,765, 4,085.0 um2
   * - Power, sustained-probe window
     - 135.6 mW
     - 135.6 mW
   * - Static IR drop, worst rail
     - 1.05%
     - 1.05%
   * - Verdict
     - PASS
     - PASS

Own checks
----------

``make own-checks`` ended with ``own-checks failed: own-flat-timing
own-liberty own-targets``:

.. code-block:: text

   PASS  func/SS/setup: worst slack 22.7 ps, total 0.0 ps, 0 of 67305 endpoints failing, worst across a slice boundary 23.8 ps
   FAIL  func/SS/hold: worst slack -23.8 ps, total -435.2 ps, 121 of 67305 endpoints failing, worst across a slice boundary 9.4 ps
   FAIL  func/FF/hold: worst slack -27.4 ps, total -5504.8 ps, 658 of 67305 endpoints failing, worst across a slice boundary -5.0 ps
   FAIL  shift/SS/hold: worst slack -41.3 ps, total -599.9 ps, 127 of 67296 endpoints failing, worst across a slice boundary 9.4 ps
   FAIL  SS/max_clock_tree_path: 16 values, 3 more than 5 ps off; worst +5.2 ps at u_slice_4/clk_core fall (Liberty 269.2, flat 264.0)
   FAIL  FF/rising_edge: 1216 values, 1216 more than 5 ps off; worst +13.0 ps at u_slice_4/bist_fail[1] rise (Liberty 196.9, flat 183.9)
   FAIL  FF/falling_edge: 32 values, 32 more than 5 ps off; worst +12.4 ps at u_slice_4/scan_out[1] fall (Liberty 194.7, flat 182.3)
   FAIL  skew/SS: 126.7 ps over 28842 registers (25512 in the slices), from 472.1 ps at u_slice_0/u_seed_regs/g_word[21].word_q[18]$_DFF_P_/CLK to 598.8 ps at u_core_ctrl/g_shadow[3].way_seed[179]$_DFF_P_/CLK (at most 100 ps)
   PASS  skew/FF: 85.2 ps over 28842 registers (25512 in the slices), ... (at most 100 ps)
   PASS  hold_buffers/hj_top: 4257 buffers named ^hold\d+$, 310.3 of 4085.0 um2, 7.60% (under 8%)
   PASS  ir_drop/sum: 0.506% + 1.054% = 1.560% at the sustained-probe power (at most 2.4%, which is 3% at 1.25 times that power)
   PASS  stuck_7_4/status: done 1, running 0, fail bits: u_slice_7 way 4 (captured 2.800 us after the start); expected exactly u_slice_7 way 4 (bit 41)
   scan_shift_sim: hj_top, 16 chains ... 16 passed, 0 failed
   14 rejected as they must be, 0 not

The 20 worst hold paths that the flat run writes for each mode and corner
all start at input ports, and the worst path across a slice boundary misses
by 5.0 ps at FF; how many of the other failing endpoints start inside the
block was not counted. The flat session's port reference is the register nearest
the mean arrival of every register, the slices' included:
``u_slice_5/u_insert/g_queue[5].entry_q[29]`` at FF (early arrival
271.9 ps) and ``u_slice_6/u_stash/g_entry[6].key_q[31]`` at SS (436.5 ps).
The top's sign-off takes ``u_core_ctrl/g_shadow[2].way_seed[64]``, whose
early arrival in the same flat run is 307.1 ps at FF and 493.9 ps at SS,
35.2 and 57.4 ps later, more than every port miss. The flat check itself
was not changed. The other own checks passed: SLVT share, hold buffers,
utilization, channels, macro power, IR sum, scan balance and stitch wire,
BIST through the TAP (18 of 18 items, three stuck macros each named), the
scan shift of every channel at both levels, and the 14 damaged inputs.

Release runs and views
----------------------

``signoff run --release`` ran on both levels in the clone, each into its
own folder, beside the top's sign-off, at 3 and 4 processes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hj_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hj_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` then wrote every view of both levels and the scan channel
file from this layout into ``build/views/handoff/`` (415 MB), and each
stand-alone SDC read back with the port slack of its source. The views name
the commit as ``e80a1b7-dirty``, because ``make signoff``'s ``--record`` had
rewritten ``runs/signoff.csv`` in the clone; the commit after it carries
that file. The top's stand-alone ``func`` SDC takes
``u_core_ctrl/g_shadow[2].way_seed[64]`` as the reference register of the
port budgets.

Timeline (UTC, 25 December): the clone and the first ``make signoff`` at
05:53; stopped at 07:27, once the first pass's ECO had shown the hold miss;
``make signoff`` again at 07:28 (``1c62373``) and, stopped during its ECO
route, at 07:37 (``e80a1b7``); the top's ECO and final stages took 1,393 s,
the sign-off of both levels and the own checks the rest until 09:27; the
``--release`` runs ended at 09:12 (slice) and 10:02 (top).

CI (``.ci/run``, the README's test command) passed on the release commit
``fb4f9de`` from a fresh clone with an empty HOME, in 2,304 s.
