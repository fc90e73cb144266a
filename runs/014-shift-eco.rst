014: shift hold and port skew by ECO on the routed top
======================================================

Run 013 left shift hold at -52.4 ps at FF on 1,288 endpoints, all from the
seed word registers (hclk) into their shadows in ``u_core_ctrl`` (clk_core).
The flow's own shift session reported no such path. The reason is that
OpenSTA passes no clock edge through an ICG whose enable is held at 1, so
with ``scan_en`` high in ``shift`` every gated register was untimed in the
flow, while sign-off times them. The flat timing script already read
run-time copies of the sequential libraries without the gates' arc
condition; the flow did not.

Commit ``067314e`` adds two top-only sessions to the ECO stage, after the
threshold-voltage swaps of ``flow/eco.tcl``:

* ``flow/hj_top/eco_shift.tcl`` reads the ``shift`` constraints, the
  extracted parasitics and the sequential libraries without the clock gates'
  condition. Each seed word gate gets delay cells (``BUFx4``) in front of its
  clock pin, as many as the worst shift hold from its 32 registers needs at
  FF and SS. The east taps get two each, chosen from the port registers'
  arrivals against the mean of the top's clk_core registers, which is where
  the port budgets stand. Shift hold is then repaired.
* ``flow/hj_top/eco_route.tcl`` reads the ``func`` constraints, repairs
  slew, setup and hold, and routes every changed net.

The flow's figures on run 013's routed database, at 8 threads:

.. code-block:: text

   worst slack min -57.45     (shift, gated registers timed)
   ECO: 163 delay cells in front of the seed word gates          (35 gates 4 cells, 4 gates 5, 1 gate 3)
   ECO: 1057 port registers of 3330, 520 under 8 east taps; port skew 60.1 / 37.0 ps at SS / FF now, 2 cells chosen
   ECO: egress taps 2 cells later, port skew 35.8 / 25.9 ps at SS / FF
   [INFO RSZ-0032] Inserted 698 hold buffers.                   (shift)
   worst slack min 5.01                                         (shift)
   [INFO RSZ-0038] Inserted 16 buffers in 19 nets.              (func, slew)
   [INFO RSZ-0032] Inserted 142 hold buffers.                   (func)
   worst slack max 11.59 / worst slack min 5.00                 (func)
   [INFO DRT-0199]   Number of violations = 0.

The seed delays cost shift hold elsewhere: with the seed registers clocked
up to 103 ps later at SS, the paths into them from ``scan_in`` and from the
AHB write data needed the 698 hold buffers, and the later egress taps put
142 func hold buffers on the slice-to-egress paths at FF.

Sign-off was stopped after its LVS step:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 372 s
        fail opens: 873 of 25695 nets open: u_egress/net6008 (u_egress/hold6008/Y on M1 at 168.409 525.726 um does not reach u_egress/_1056_/B), ...

The 873 open nets are those of the shift session's 877 cells. The func
session meant to take them into its incremental global route by connecting
their pins again. The open nets show that the router did not count that as a
change, so they got no guides and the detailed route left them. The shift session now runs its own
incremental global route around its edits and removes the old wires of the
nets that it changed, so its nets carry guides into the func session's
detailed route (commit ``6ffed01``). No timing figure of run 014 comes from
sign-off.
