020: the slice's views, the flat check's port references and the slices' clock branch
=====================================================================================

Run 019 left three of the project's own checks failing: flat hold through
both levels (at input ports, and -5.0 ps across a slice boundary at FF), the
slice's timing views against flat timing (the fast view's clock-to-output
13.0 ps late, the slow view's insertion 5.2 ps late on 3 of 16 values), and
flat clock skew at SS (126.7 ps against 100 ps). Run 020 read run 019's
layout (the release build) for the cause of each, changed the views, the
flat check's constraints and the top's clock tree (commits ``aa8f906``,
``6feaf25``, ``0c3e7e3`` and ``cc1d168``), judged the top on the main build
at the tree and global-route stages, and then ran ``make signoff`` in a fresh
clone of ``cc1d168`` on an empty build folder.

Diagnosis
---------

Flat hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the register that ``at_mean_arrival`` picks:
the one nearest the mean clock arrival of the level's registers. The
sign-off command reads one corner a session, with the hardened blocks left
out of the mean, and so picks a register for each corner. The flat session
has no database to tell the slices apart, so its mean took in the slices'
registers too, and the hand-off copies (``scripts/views.py``) picked one
register for all three corners, with the kit's sequential Liberty, under
which the registers behind a clock gate carry no clock in ``shift``
(``scan_en`` high holds the gates' test enable at 1). The registers that each
reading chose on run 019's layout (from the sign-off's effective constraints,
the flat logs and the hand-off headers):

.. code-block:: text

   clock     mode, corner         sign-off                        flat session (run 019)                  hand-off copy
   clk_core  func, SS             u_counters/overflows[11]        u_slice_6/u_stash/g_entry[6].key_q[31]  u_core_ctrl/g_shadow[2].way_seed[64]
   clk_core  func, FF             u_egress/egr_row[191]           u_slice_5/u_insert/g_queue[5].entry_q[29]  (same)
   clk_core  shift, SS and FF     as func                         -                                       u_egress/egr_row[14]
   hclk      every mode, corner   u_ahb_regs/g_seed[2].seed_word[18]  (same as sign-off)                 func: same; shift: u_ahb_regs/copy_builds[6]
   tck       SS / FF              u_scan_lockup_1_0 / u_core_reset_tap/stage1_n                          u_scan_lockup_1_0

In ``shift`` the hand-off copy's ``hclk`` register is one of the ungated
ones, 80 ps earlier at SS (early arrival 502.8 ps against 583.0 ps), so that
copy times ``hresetn`` 80 ps tighter than the sign-off did. Run 019's layout
timed flat with each set of constraints:

.. code-block:: text

   constraints read by the flat run     func SS hold   func FF hold         shift SS hold        shift FF hold
   the top's SDCs (run 019's check)     -23.8 (121)    -27.4 (658)          -41.3                -
   hand-off copies, one register        +9.4           -5.0 (133)           -50.9 (500)          -42.4 (1,029)
   each corner alone, ungated cells     +9.4           -5.0 (133)           +9.4                 -5.0 (133)

(worst slack in ps, failing endpoints in brackets; bist as func). With the
sign-off's registers, every port passes, and the 133 endpoints left at FF are
the slice-to-top paths, which the next section explains. ``scripts/views.py``
now reads the sequential cells from copies without the clock gates' arc
condition (``scripts/ungated_liberty.tcl``, which the flat check reads too),
and with ``--sdc-only --corner C`` writes the standalone copies of every mode
with one corner read alone. ``make own-flat-timing`` writes them for SS and
FF from the top's final database and passes them to the flat run
(``FLAT_SDC_<mode>_<corner>``). The hand-off copies keep one register for all
three corners, and their headers give its arrival beside the mean.

The endpoints of run 019's flat run by class (worst slack in ps, with the
top's SDCs; counts of endpoints under 0 and under 50 ps):

.. code-block:: text

   class            setup at SS           hold at FF
   port to top      +35.0 (0, 10)         -27.4 (525, 1,571)
   top to top       +62.4 (0, 0)          +2.9 (0, 5,631)
   top to slice     +23.8 (0, 26)         +41.1 (0, 85)
   slice to top     +34.4 (0, 3)          -5.0 (133, 536)
   slice to slice   +22.7 (0, 72)         +2.8 (0, 33,497)

The slice's fast view
~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes the latest arrival at each output, without
derates, and one Liberty arc serves the early and the late side. At
``bist_fail[1]`` with 3.59 fF, the routed slice alone gives, with the
constraints' derates and without them:

.. code-block:: text

                      latest      earliest
   derated            218.6 ps    187.1 ps
   underated          208.2 ps    196.9 ps     (the fast view's table: 207.2 ps)

The top's timing applies 0.95 to the view's 207.2 ps, 196.9 ps, where flat
timing finds 183.9 ps: the clock's latest and earliest paths inside the
slice already differ by 7.8 ps underated. ``flow/abstract.tcl`` now measures
the latest and the earliest arrival at every output at each load of the
tool's table, stops unless the latest give the tool's table back within
2.5 ps (1.85 ps at most), and writes the earliest into the fast view. On run
019's slice and flat run, the FF clock-to-output check went from 13.0 ps late
on all 1,216 rising values (12.4 ps on the 32 falling ones) to 4.0 ps and
3.3 ps at most.

The slow view's insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

The views gave the clock pin run 013's transitions (60 ps at SS, 47 ps at
FF). Run 019's flat timing gives 63.3 to 69.6 ps at SS (53.1 to 58.2 ps at
FF) at the slices' first clock cell, ``delaybuf_2_clk_core``; the slice's own
wire from the pin raises the edge by 8.8 ps (9.5 ps at FF), so the pins see
54.5 to 60.8 ps (mean 56.9) and 43.6 to 48.7 ps (mean 45.5). The sharpest
edges are at ``u_slice_4`` to ``u_slice_7``, the slices whose insertion read
up to 5.2 ps late. The views now take 57, 51 and 46 ps at SS, TT and FF; on
run 019's layout the SS insertion check then reads 4.5 ps at most (before
5.2) and FF 3.7 ps (before 3.8).

Flat skew
~~~~~~~~~

Run 019's flat clock arrivals (late, ps):

.. code-block:: text

                               SS                       FF
   top's clk_core registers    532.0 to 598.8           321.5 to 374.3
     mean                      569.4                    354.0
   slices' flops               472.1 to 534.2           289.1 to 341.9
     each slice                about 41 from first to last
   spread                      126.7                    85.2

The tree stage balanced the slices' latest flop (pin arrival and the view's
``max_clock_tree_path``) against the mean of the top's registers on the
placement estimate, and had it 16.2 ps before that mean at SS and 13.4 ps
after it at FF (early arrivals). Routed, the slices' latest flop came
44.5 ps before the mean at SS and 19.2 ps before it at FF (early): routing
moved the slices 28.3 and 32.6 ps earlier against the top. The spread is
least when the slices' range sits inside the top's, which from run 019's
figures puts the slices' latest flop about 10 ps after the top's mean at
both corners: moved by 51.4 / 26.8 ps (two delay stages against run 019),
the spread becomes 75.3 ps at SS and 58.4 ps at FF. Moved that way, the
classes above leave slice-to-top setup at SS 17 ps short on 3 endpoints
(``u_slice_7/u_bist/fail[2]`` into ``u_bist_ctrl``), which the top's repair
can mend on its own wires, and top-to-slice hold at FF about 14 ps to spare.

The tree stage now aims the slices' latest flop ``routed_block_allowance``
= 38 / 42 ps (SS / FF) after the top's register mean at its estimate: the
target of 10 ps plus the drift (``flow/hj_top/settings.tcl``,
``flow/cts.tcl``).

The tree stage and global route
-------------------------------

The balance on the main build (8 threads):

.. code-block:: text

   run 019  round 2: registers 555.5 / 300.6 ps, block flops 539.3 / 314.0 ps at SS / FF, 1 cell before the registers
   run 020  round 1: registers 530.1 / 287.5 ps, block flops 543.4 / 315.8 ps (aimed 38.0 / 42.0 ps after), 1 cell before the blocks
            round 2: registers 528.9 / 286.9 ps, block flops 572.2 / 330.4 ps at SS / FF

The cell that run 019 put in front of the top's trunks now stands in front
of the slices' branch: the top's registers come 26.6 ps earlier at SS and
the slices' flops 32.9 ps later.

.. code-block:: text

                                 run 019 (release)   run 020 (main build)
   tree: hold endpoints before   2,138               1,623
   tree: hold buffers            3,144               2,545
   tree: setup / hold after      +66.4 / +0.2 ps     +68.9 / +0.8 ps
   global route: setup before    -24.5 ps (10)       -25.9 ps (16)
   global route: setup / hold    -0.01 / +5.01 ps    +11.6 / +5.0 ps

The ECO: slew after the full route and the port references
-----------------------------------------------------------

The main build's ECO and final stages (commit ``cc1d168``) ended with the
flow's setup at +1.80 ps and hold at +2.65 ps. The sign-off command's
timing checks on that layout (``--only parasitics,slack,clocks,electrical``,
no sign-off) failed on two items:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_slice_7/build_payload[2] 0.3489 ns (at most 0.32)
   fail hold/func/FF: -0.00332 ns (at least 0), hwdata[11] to u_ahb_regs/g_seed[35].seed_word[11]$_DFF_P_/D; 5 of 10265 endpoints miss

The slew pin had 192.7 ps at the route stage, under the ECO's 30% margin,
and 348.9 ps after the ECO's full route, 1.81 times as much, against 1.41
times at most in run 017. Its driver, ``wire1564``, a ``BUFx16f`` in the west
strip, drives the pins of slices 5 to 7 over 173 um and was already moved to
SLVT by the trim. The clone's first ECO (the same scripts) left another such
pin, ``u_slice_7/cfg_seed_addr[5]`` at 337.1 ps. ``flow/hj_top/eco_slew.tcl``
now runs after the extraction of the full route: each pin over the limit gets
a ``BUFx16f`` of its own halfway along its wire, only the new buffers are
legalized, only the two nets that change are routed again, and
``eco_extract_slew.tcl`` extracts once more before the trims. On the main
build's database the pin came to 65.5 ps and the route ended clean. In the
clone its route stopped on a pin of an untouched net without an access point
(DRT-1231, ``u_core_ctrl/cfg_seed_data[1]``), so the full route's retry,
which destroys that net's wires and routes again, now serves both sessions
(``flow/hj_top/eco_procs.tcl``).

The hold miss is a port path. The sign-off reads one corner a session, so at
FF its ``hclk`` budgets count from ``u_ahb_regs/g_seed[2].seed_word[29]``,
the register nearest FF's mean; the trim's session, with both corners
loaded, counts them from ``g_seed[34].seed_word[12]``, which the clock
reaches 7.8 ps later at FF (332.8 against 325.0 ps, early). The trim read
+4.4 ps where the sign-off read -3.3 ps. The hold trims now measure, for each
clock, how far their session's register lies at FF from the one that a
session with FF alone would choose (``hclk`` +8.1 ps, ``clk_core`` +4.3 ps,
``tck`` +1.1 ps on the main build), and a path from an input port of that
clock needs the 2 ps margin plus that offset (a path into an output port the
margin less it, where that favours the flow). On the main build the shift
trim then moved four cells of the ``hwdata`` paths one flavour slower, and
``hwdata[11]`` came to +7.8 ps in the flow, short of the 10.1 ps that it
needs there, since its hold buffers were already RVT.

With these scripts (``bb4cdda``) the main build's sign-off timing checks
passed: setup +1.5 ps at SS, hold +0.1 ps at FF (``hwdata[11]``), slew and
capacitance within their limits. Flat timing of that build, with the slice
of run 016's layout in place (``func`` only), passed with setup +2.2 ps at SS,
hold +0.1 ps at FF and +12.6 ps across a slice boundary at FF (before
-5.0 ps), flat skew 71.0 ps at SS and 58.7 ps at FF (before 126.7 and
85.2 ps), and every value of the slice's views within its bound.

A session that puts a hold buffer in front of each register that a port
path reaches short of its need, where its setup allows one, was tried on
that database after the fact (three ``hwdata`` seed word inputs, routed
clean, none left short). Run 020 does not use it, since the clone's ECO
left hold at +1.2 ps in sign-off without it; it is kept out of the flow.

The run
-------

``make signoff`` ran in a fresh clone of ``cc1d168`` on an empty build folder
at 8 flow threads and ``SIGNOFF_CORES=12``. Its first ECO (the scripts of
``cc1d168``) left ``u_slice_7/cfg_seed_addr[5]`` at 337.1 ps, so the clone
was fast-forwarded to ``bb4cdda`` and ``make signoff`` started again, which
reran only the top's ECO and final stages; that ECO's slew session stopped on
the DRT-1231 above, and the clone was fast-forwarded to ``ad5f5eb`` and
``make signoff`` started once more, again from the top's ECO. Every stage's
key matched the content of ``ad5f5eb`` when the run ended. The slice's stages
ran once: its tree stage differs from run 019's in the orientation of one
cell (``hold3303``; the main build's rerun mirrored ``g_way[4].u_way/_202_``
as well), and its sign-off figures equal run 019's.

The ECO of ``ad5f5eb`` in the clone: one pin over the slew limit after the full
route got its own buffer (``u_slice_7/cfg_seed_addr[5]``), and the retry took
the untouched net ``net2383`` out once; the trims then took setup from
-51.1 ps to +10.2 ps and left hold at +1.4 ps in the flow, with the port
references offset by +7.6 ps (``hclk``), +4.6 ps (``clk_core``) and +1.4 ps
(``tck``).

Results
-------

.. code-block:: text

   check                                  run 019                      run 020
   hj_slice sign-off                      PASS, 28 checks              PASS, 28 checks (same figures)
   hj_top sign-off                        PASS, 29 checks              PASS, 29 checks
   top setup, SS                          +26.4 ps                     +10.2 ps (u_ingress/lane_build to ready_q[0])
   top hold, FF                           +1.1 ps (hwdata[11])         +1.2 ps (hwdata[11])
   top slew, worst                        0.289 ns                     0.316 ns (u_slice_7/build_payload[22])
   top port skew, clk_core, SS / FF       34.2 / 29.8 ps               36.5 / 28.4 ps
   top IR drop                            1.05%                        1.05% (VSS, 6.64 mV)
   top power                              135.6 mW                     135.4 mW
   top cells, area                        25,765, 4,085.0 um2          24,908, 4,023.4 um2
   top hold buffers                       7.60% of cell area           6.20% (3,422 buffers)
   own-flat-timing                        hold -27.4 ps FF (658),      18 of 18 pass: setup +10.2 ps SS,
                                          -23.8 SS, shift SS -41.3,    hold +1.2 ps FF and +16.0 ps SS in every
                                          -5.0 ps across a slice       mode; across a slice boundary setup
                                                                       +18.3 ps, hold +11.5 ps FF
   own-liberty                            2 of 10 fail (SS insertion   10 of 10 pass (SS insertion +4.8 ps,
                                          5.2 ps, FF clock-to-output   FF clock-to-output +3.6 ps)
                                          13.0 ps)
   flat skew, SS / FF                     126.7 / 85.2 ps              70.7 / 56.3 ps
   own-targets                            skew fails                   22 of 22 pass
   BIST on the final netlists             18 of 18                     18 of 18
   scan shift, slice / top                2 / 16 channels              2 / 16 channels

``make signoff`` ended with ``own-checks passed`` and ``make signoff
passed``; every own check on a damaged input was rejected as it must be (14
of 14). ``make views`` then wrote the hand-off views of both levels from this
layout (exit 0). The sign-off command's release bars (``--release``) were not
run on this layout. The run took from 12:29 to 16:45 with the two restarts;
the ECO of ``ad5f5eb`` and the final stage took 42 minutes, the two sign-offs
and the own checks 95 minutes.
