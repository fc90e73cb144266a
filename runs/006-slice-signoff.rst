006: first sign-off run of the routed slice
===========================================

The sign-off tool ran in full on the routed slice of run 004
(``signoff run signoff/hj_slice.toml``, version 1.6d). Verdict: SIGNOFF FAIL,
with 24 checks passed, four failed and the rest not applicable.

.. code-block:: text

   passed: lock design bench coverage mutants size equiv rtl crossings
           placement macros grid routing power drc lvs corners parasitics
           slack clocks electrical sdc constrained exceptions
   failed: gatesim structure ir record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +21.4 ps
   * - Hold slack, worst mode and corner
     - +2.8 ps
   * - Clock latency / skew
     - 259 ps / 35.5 ps
   * - Power at SS on the workload (macros 10.2 mW)
     - 15.3 mW
   * - Static IR drop, worst net
     - 1.88% (VSS), against 0.6%
   * - Placed cells / cell area / utilization
     - 17,565 / 2,670 um2 / 58.6%
   * - Router violations, DRC beyond stock markers
     - 0 / 0

The failures and their causes:

* ``ir``: VSS drops 1.88% (11.8 mV) and VDD 0.78%, against the slice's share
  of 0.6%. The VSS peak is in the row just below the SRAM keep-out, fed only
  through the M1 and M2 rails, because the M5 straps stop at the macros. The
  VDD peaks are the top rows inside the SRAM channels. A strap pair under the
  macro row and M5 straps in the channels are the planned fix; not run yet.
* ``gatesim``: every run passes on both netlists except ``bist_fail``, where
  no macro takes the stuck-at bit. Netlist simulation renames the SRAM
  instance (``\u_g_way[2].u_way.u_sram``), and the project's SRAM model
  chooses its instance by name, so the fault is never planted. This is a
  weakness of the test, not of the layout; the RTL run passes.
* ``structure``: ``test_mode`` is an unread input of the slice. It is now
  listed under ``[[allow]]`` with its reason.
* ``record``: ``runs/signoff.csv`` has no row yet.

The power and IR-drop figures average the whole workload run, its set-up
phases included, because no window is given yet. All four misses are listed
in ``signoff/pending``.
