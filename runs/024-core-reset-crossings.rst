024: the core reset into hclk and tck, and a new layout of the top
==================================================================

Two faults had one cause. The copies of ``rst_core_n`` in ``hclk`` and
``tck`` come from ``hj_reset_sync``, which asserts at any time, and flops
that must agree took them as data, each on whichever edge it happened to
see first.

* A capture of ``BIST_STATUS`` could read done 1 with a failing macro's bit
  at 0. ``hj_bist_ctrl`` cleared the fail flags on the first ``clk_core``
  edge of the reset, while the TAP's synchronized done stayed 1 until the
  TAP's copy reset it, so Capture-DR took the old done with the cleared
  flags (design review D1).
* In the AHB slave, ``hreadyout``, ``hresp``, the seed write enables, the
  snapshot start and the phase code each took the copy into the decision
  of one transfer. A reset that arrives in the setup and hold window of the
  edge can then give a one-cycle ERROR, a seed written under ERROR, or OKAY
  with nothing written (design review D2). A zero-delay simulation samples
  one value at each edge, so no RTL run shows this case.

The SDC disabled the clear arcs of the reset synchronizers with the reason
that the clear reaches only synchronous resets, and no timing check saw the
paths into the decision flops.

The fix
-------

The RTL of the top changed in four modules, the slice's not at all.

* ``hj_bist_ctrl``: a core reset clears running and done and leaves the fail
  flags, which change only at a start (while the TAP masks done) and as done
  rises.
* ``hj_tap`` and ``hj_ahb_regs``: the copy passes an ``hj_sync``
  (``u_core_active_sync``). Its output is the only form of the core reset
  that the TAP uses, and in the AHB slave it decides the refusals and the
  wait state, gives ``CORE_RESET``, resets the phase status registers and
  masks their read. The copy itself stays the synchronous reset of the three
  handshakes, so that they are still reset from the first edge of a core
  reset.
* ``hj_core_ctrl``: the status word's load enable takes the link reset,
  which holds ``hresetn``'s asynchronous copy, through one flop
  (``status_link_up``).

At the ports, ``CORE_RESET`` now reads 1 for transfers from the third
``hclk`` edge after ``rst_core_n`` falls through the fourth after it rises,
two edges later at each end than before. The Interface specification
(section *Resets*) says so and what a transfer before the window gets. The
Specification's crossing table and reset rules, the reasons of the disabled
clear arcs (SDC, Integration notes) and of the crossing entry for the fail
flags now describe the fixed design.

What covers it
--------------

Run ``bist_fail`` sweeps a core reset over the ``tck`` cycle before a
Capture-DR of ``BIST_STATUS`` (16 leads from 0.1 to 18.85 ns, 4 to 12 core
cycles long), each after a fresh BIST run with a stuck bit in slice 5 way 3.
On the RTL before the fix it fails at every lead (the run stops after its
twelfth error; with ``+max_errors=500`` all 16 fail):

.. code-block:: text

   BENCH FAIL at 14623.300 ns (core cycle 15490): rst_core_n 0.1 ns before the capture of BIST_STATUS for 4 core cycles:
     BIST_STATUS 000000000000000000000000000000000000000001 with done, expected 000000000001000000000000000000000000000001

Every run now also holds each ``PHASE_STATUS`` read to the window of
``CORE_RESET`` and each core-side write inside it to ERROR. The checks that
changed and the faults on which each was seen to fail are in the
Verification plan.

No simulation shows the case of D2. The new own check ``reset_uses.py``
(``make own-reset-uses``, also in CI) flattens the top's RTL in Yosys and
proves with SAT, for each copy of another domain's reset, that every flop
it reaches through gates takes it only as the synchronous reset of a
handshake (or of four named flops that take it alone) or as the input of a
synchronizer. On the RTL before the fix it fails:

.. code-block:: text

   copy               flops reached unaffected  as reset  as synchronizer input  failures
   u_ahb_reset_core              26          0        21                      0         5
   u_tap_reset_core               6          0         6                      0         0
   u_core_reset_ahb             101         31        18                      0        52
   u_core_reset_tap               9          0         0                      0         9
   FAIL  u_ahb_reset_core reaches u_core_ctrl.status_word (5 bits)
   FAIL  u_core_reset_ahb reaches u_ahb_regs.hrdata[5]
   FAIL  u_core_reset_ahb reaches u_ahb_regs.hreadyout
   FAIL  u_core_reset_ahb reaches u_ahb_regs.hresp
   FAIL  u_core_reset_ahb reaches u_ahb_regs.phase_code (2 bits)
   FAIL  u_core_reset_ahb reaches u_ahb_regs.phase_code_written
   FAIL  u_core_reset_ahb reaches u_ahb_regs.seed_write (40 bits) (as a synchronous reset outside a handshake)
   ...
   FAIL  u_core_reset_tap reaches u_tap.bist_req (as a synchronous reset outside a handshake)
   reset uses: FAILED

and on the fixed RTL it passes in about 10 s:

.. code-block:: text

   u_ahb_reset_core              22          0        22                      0         0
   u_tap_reset_core               6          0         6                      0         0
   u_core_reset_ahb              19          0        18                      1         0
   u_core_reset_tap               1          0         0                      1         0
   reset uses: passed

The check reads each flop alone and the RTL, not the netlist; the sign-off's
equivalence checks tie the final netlist to that RTL. The core's own reset is
not checked.

The layout
----------

The slice's RTL and flow did not change, so its stages were built once, in
a clone of ``5fdfa0e`` on an empty build folder (34 minutes at 8 threads),
and every later build of this run found them up to date by their keys. The
clone was then moved on to ``6541cc8`` and ``make routed`` built the top from
synthesis (72 minutes). Its sign-off failed on two items:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_bist_ctrl/eco_slew7542/A 0.3912 ns (at most 0.32)
   fail synth/test=workload: fails from ones: BENCH FAIL at 67.710 ns (core cycle 72): AHB read: PHASE_STATUS 00000000
        at the hclk edge 34 after rst_core_n fell, 6 after it rose, CORE_RESET must read 1

The slew pin is the input of a buffer that the ECO's slew session added.
That session put each buffer halfway between the driver's cell and the
load, and for two loads in ``u_bist_ctrl`` (471 and 418 ps after the full
route) halfway fell inside slice 0: one net comes from a wire buffer in the
channel above slice 0, the other from ``u_slice_1``, whose centre stood in
for its pin. The legalizer moved the first buffer 40 um south, next to its
load, so the wire that runs round slice 0 stayed whole on the buffer's
input. The session now takes the driver at its pin and moves a point that
falls inside a slice to the side strip of the shorter way round (commit
``36ea811``); the two buffers then stood at 10.3, 68.8 um (west strip) and
167.5, 108.6 um (east strip).

The gate-level runs of both levels failed from their all-ones start, and
from random starts that begin with ``rst_core_n`` at 1 (seeds 4, 5, 6, 8, 11
and 12 of a later trial; the sign-off's seeds 1 to 3 begin at 0). The
bench's record of the core reset starts with a fall at time 0, and the
falling edge that the all-ones start makes at time 0 was taken for a second
reset, which left the first one open for ever. A fall that comes before the
latest reset has risen now belongs to that reset (commit ``f264b46``). The
RTL runs are unchanged by it.

The top's ECO and final stages were run again with the new slew session in
a copy of the build folder (45 minutes, the earlier stages up to date), and
``make signoff`` was run there at commit ``8a64423`` (95 minutes, both
sign-offs and every own check passing). ``scripts/views.py``, the step of
``make views``, then wrote the hand-off views from the same layout.

Results
-------

.. code-block:: text

   SIGNOFF PASS hj_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hj_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.012835 ns (at least 0), haddr[2] to u_ahb_regs/hrdata[11]$_SDFFE_PN0P_/D
   slack hold/func/FF 0.00215 ns (at least 0), u_ingress/lane_key[144]$_DFF_P_/QN to u_ingress/lane_key[104]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst u_slice_0/cfg_seed_data[22] 0.297 ns (at most 0.32)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 020
     - Run 024
   * - Top setup / hold, sign-off
     - +10.2 / +1.2 ps
     - +12.8 / +2.2 ps
   * - Top worst slew
     - 0.316 ns
     - 0.297 ns
   * - Port skew at clk_core's port registers, SS
     - 36.5 ps
     - 42.4 ps
   * - Top hold buffers
     - 6.20%
     - 7.74%
   * - Top cells routed
     - 24,908
     - 25,375
   * - Flat skew, SS / FF
     - 70.7 / 56.3 ps
     - 82.5 / 66.8 ps
   * - Flat hold, FF / across a slice boundary
     - +1.2 / +11.5 ps
     - +2.1 / +4.4 ps
   * - Slow view's insertion against flat
     - +4.8 ps
     - +4.1 ps
   * - Slice setup / hold
     - +14.5 / +2.8 ps (run 019)
     - +37.6 / +2.3 ps
   * - Top IR drop, block power
     - 1.05%, 135.4 mW
     - 1.05%, 135.4 mW
   * - Timing exceptions, excepted / timed endpoints
     - 8,378 / 36,444
     - 8,252 / 36,474

The top grew by 467 cells, most of them hold buffers. At global route the
worst setup path ran from the west strip to the south strip
(``u_build_bcast/credits[3]`` into ``u_core_ctrl/state[0]``, -58.1 ps,
launched at 540.7 ps of clock and captured at 437.4 ps), and the ECO's
repair closed it. Why that pair of taps came apart by 103 ps, and why hold
buffers rose from 6.20% to 7.74%, was not studied. The slice's figures differ from run 020's
because the slice was built at ``5fdfa0e``, whose flow (run 023) differs from
``ad5f5eb``'s.

Not run or not checked: ``signoff run --release``; a second build of the
same commit to compare (run 023 compared two at ``dec9355``); a one-pass
``make signoff`` from a fresh clone.
