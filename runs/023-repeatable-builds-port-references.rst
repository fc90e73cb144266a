023: builds that repeat exactly, port budgets as sign-off reads them, and CI's compile time
===========================================================================================

Run 020 left three things to settle before a release: the tree stages did not
always give the same database from the same inputs, top hold passed by
1.2 ps at a port path whose reference the flow read 7.6 ps away from the
sign-off's, and CI took 32 minutes against an aim of 20. This run found the
cause of each, changed the flow (commits ``dec9355`` and ``0c23404``) and the
testbench's test dispatch (``ed4d22f``), built both levels twice from commit
``dec9355`` in fresh clones on empty build folders (builds A and B, 8
threads each, side by side), signed off build A at both levels, and
repeated the top's ECO and final stages on build A's routed database with
the offsets of ``0c23404`` (build C) and with the shift repair margin of
``e0cdd70`` (build D).

Repeatable builds
-----------------

The slice's tree stage was run again four times from one placed database at
8 threads. Two runs wrote one database, two another. Their logs are the same
line for line up to the mirroring at the end of the stage, which then
differs by one instance:

.. code-block:: text

   [INFO DPL-0020] Mirrored 5232 instances       runs 1 and 2
   [INFO DPL-0020] Mirrored 5231 instances       runs 3 and 4
   <     - hold3303 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1188 60480 ) FN ;
   >     - hold3303 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1188 60480 ) N ;

``optimize_mirroring`` on the database read back from its file gave the same
DEF in eight runs, four at 1 thread and four at 8. The step itself is
therefore repeatable, and what it reads in the stage's own session is not:
after the multi-threaded repairs, the order in which it meets cells with
equal gain varies from run to run. The mirroring now runs in a session of its
own on the database that the stage wrote (``flow/mirror.tcl``), after the
placement and tree stages of both levels, and the slice's tree stage no
longer mirrors in its own session. The top's tree stage gave the same
database in three runs from one placed database.

The top's stages were keyed on the slice's stage key, not on what the top
reads of the slice, so a slice that came out differently from the same
inputs left the top's keys unchanged while its views had changed. That may
explain run 019's record of 909 and 908 hold buffers from the same inputs;
it was not reproduced. The top's synthesis key now takes the content of the
slice's LEF, its three Liberty views, its scan channel file and its DEF.

``scripts/stage_digests.py`` writes the DEF of every stage's database and
compares two build folders stage by stage. On two earlier builds that
differed in the one mirrored cell it reports ``27 of 28 results the same``
and exits 1. Builds A and B, from commit ``dec9355`` in two clones at 8
threads each:

.. code-block:: text

   hj_slice  synth         hj_slice/orfs/results/asap7/hj_slice/base/1_2_yosys.v 229b268f5f1e3112 229b268f5f1e3112 same
   hj_slice  place         hj_slice/3_place.odb                          b43caf779d62b62a b43caf779d62b62a same
   hj_slice  cts           hj_slice/4_cts.odb                            b3c783d4743872ab b3c783d4743872ab same
   hj_slice  route         hj_slice/5_2_route.odb                        f518fa61ce6bef9a f518fa61ce6bef9a same
   hj_slice  abstract      hj_slice/hj_slice_fast.lib                    52271b3cb48f3578 52271b3cb48f3578 same
   hj_top    cts           hj_top/4_cts.odb                              3ce2f7e9b124e2f7 3ce2f7e9b124e2f7 same
   hj_top    route         hj_top/5_2_route.odb                          a3982f17babc1745 a3982f17babc1745 same
   hj_top    eco           hj_top/5_3_eco.odb                            1a19225770000c86 1a19225770000c86 same
   hj_top    final         hj_top/final/6_final.odb                      9d1d73a0012c6d2c 9d1d73a0012c6d2c same
   stage_digests: 28 of 28 results the same

(an excerpt; every stage's database, the synthesized netlists and the
slice's LEF and Liberty views agree). The top's tree stage was then run
three more times from build A's placed database, once at commit ``a15fa1b``
with the shift sessions' own copy of the ungated Liberty and twice at
``8be66f3`` with the shared ``scripts/ungated_liberty.tcl`` (once on fresh
copies), and wrote the same database each time (DEF digest ``20c7912d``). The GDS is left out, since it holds the
date of its writing. Later commits changed the offsets of the next section
and comments; the release run is to repeat the comparison at its commit.

Port budgets as sign-off reads them
-----------------------------------

Every port budget counts from the register that ``at_mean_arrival`` picks.
The flow's sessions load both corners, so it picks the register nearest the
mean at both, and the sign-off command, which loads one corner a session,
picks the one nearest that corner's mean. Every session of the flow that
repairs or reports timing now moves each input and output delay against such
a register by the offset between the two registers, after it has read or
estimated its parasitics (``align_port_references`` in ``flow/common.tcl``).
The -max delays take the offset of the slow corner's late arrival and the
-min delays that of the fast corner's early arrival, since those are the
arrivals that OpenSTA reads at the reference pin. The trims no longer add the
offset themselves. A first form (``dec9355``) took the offset between the
two registers' midway arrivals, as ``at_mean_arrival`` ranks them. On build
A's final layout with the sign-off's parasitics it read hold at
``ing1_key[0]`` as +3.81 ps where sign-off read +1.90 ps; the two registers'
early arrivals at FF differ by 3.4 ps, their midway ones by 5.3 ps. With the
early and late arrivals (``0c23404``), the flow's session on that layout reads
what sign-off reads:

.. code-block:: text

   path                                      flow, 0c23404   sign-off (build A)
   hold, ing1_key[0] to u_ingress/lane_key[32], FF   +1.8975 ps      +1.8975 ps
   setup, rst_core_n to u_ingress/ready_q[0], SS    +46.3319 ps     +46.3 ps

On run 020's layout the first form read hold at ``hwdata[11]`` +0.85 ps
against the sign-off's +1.2 ps, and setup +10.16 ps against +10.2 ps. A bound
that ignores clock latency (``rst_core_n`` into ``ing*_ready``) still sees the
moved output delay: the flow reads those paths 13.1 ps better than sign-off,
with about 190 ps to spare.

The ECO's func repair now works to 8 ps of hold, since the full route after
it lowered hold by 4.2 to 7.4 ps on the paths nearest the margin (run 019),
and the trims after the full route work to 3.5 ps. The ECO's slew session
and trim work to 300 ps, against the kit's 320 ps.

Sign-off of build A
-------------------

Build A (flow of ``dec9355``) was signed off at both levels without
``--record``. Every check passed but two that follow from that: ``record``
on both levels, since the figures moved from the recorded ones (slice setup
+37.3 ps against +14.5 ps, and the top's power without the slices), and the
top's ``levels``, which needs a slice run that passed. Build C is build A's
routed top with the ECO and final stages of ``0c23404``, judged by the
sign-off's timing checks (parasitics, corners, slack, electrical, clocks,
constraints, exceptions, SDC), which all passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 020
     - Build A (``dec9355``)
     - Build C (``0c23404``, ECO and final)
   * - Slice setup / hold
     - +14.5 / +2.8 ps
     - +37.3 / +2.2 ps
     - (build A's slice)
   * - Top setup, SS
     - +10.2 ps
     - +26.9 ps
     - +12.0 ps (``u_slice_7`` into ``u_bist_ctrl/fail_in[35]``)
   * - Top hold, FF
     - +1.2 ps (``hwdata[11]``)
     - +1.9 ps (``ing1_key[0]``)
     - +3.2 ps (``ing1_key[0]``)
   * - Top hold at SS, func / shift
     - +18.2 / +18.2 ps
     - +21.7 / +8.4 ps
     - +23.0 / +9.1 ps
   * - Worst top slew
     - 0.316 ns
     - 0.290 ns
     - 0.287 ns (``u_core_ctrl/_4305_/B``)
   * - Top cells, cell area
     - 24,908, 4,023.4 um2
     - 25,016, 3,994.9 um2
     - 25,015, 3,995.0 um2
   * - Top IR drop
     - 1.05%
     - 0.53% (without the slices' power)
     - not run

The project's own checks on build A (``make own-checks`` in its clone) passed
all but one, the top's count of the slices' power, which reads the slice's
power from a top run whose ``levels`` check had failed for want of a
recorded slice run. BIST on the final netlists passed 18 of 18 items, scan
shift every channel of both levels, and the damaged inputs 14 of 14:

.. code-block:: text

   check                                        run 020            build A
   flat hold, FF (across a slice boundary)      +1.2 (+11.5) ps    +1.9 (+6.0) ps
   flat setup, SS (across a slice boundary)     +10.2 (+18.3) ps   +22.8 (+22.8) ps
   flat clock skew, SS / FF                     70.7 / 56.3 ps     85.1 / 76.0 ps
   slice views, worst SS insertion              +4.8 ps            +3.9 ps
   top hold buffers                             6.20%              6.67%
   summed IR drop                               1.56%              1.04% (top without the slices' power)

In build A the flow read the ingress port paths 1.9 ps better than sign-off
(the midway offsets), so the trims, which work to 3.5 ps, left them at
+1.9 ps. In build C the flow read them as sign-off does. The ECO's repair at
8 ps of hold added 74 hold buffers in func (11 in run 020). Before the trims
the worst hold in shift was -1.3 ps (the flow's reading, on the same
parasitics as the final stage), and the shift trim, which runs first,
slowed 26 cells from LVT to RVT: 19 input buffers and one AND4 on ingress
paths and six seed shadow registers that launch shift paths. The func trim
then found no path that a slower cell would help (worst +3.2 ps). The trims
therefore still closed hold in shift, and in func they lifted the ingress
paths from about +1.9 ps to +3.2 ps.

The ECO's shift session then got the same 8 ps of hold as its func session
(commit ``e0cdd70``, build D: build A's routed top with that ECO and final).
Shift hold came out of the full route at +0.5 ps, so the trims no longer
close it. They slowed eight cells (five ingress input buffers and three seed
shadow registers) and left +3.7 ps. The sign-off's timing checks on build D
all passed:

.. code-block:: text

   figure (sign-off)               build C           build D
   top setup, SS                   +12.0 ps          +14.3 ps
   top hold, FF                    +3.2 ps           +3.7 ps (ing1_key[15])
   top hold, shift at SS           +9.1 ps           +11.7 ps
   worst slew                      0.287 ns          0.290 ns (u_core_ctrl/_4305_/B)
   cells, cell area                25,015, 3,995.0   25,019, 3,995.6 um2
   hold before the trims, shift    -1.3 ps           +0.5 ps (flow's reading)
   cells the trims slowed          26                8

CI
--

CI's critical path was the top's bench job. The twelve runs of the bench
take about 5 s, and of 104 mutant runs in the top's mutants check one ran
into the testbench's watchdog, which took 1.9 s. The time went into compiling
the testbench: Verilator inlines every task into the process that calls it,
so the one ``initial`` block that dispatched the tests became a single C++
coroutine of about 137,000 lines, which g++ took about 450 s to compile, and
each sign-off run compiles the bench three times (bench, coverage, mutants).
Each test now runs in a ``fork`` of its own, so each gets its own coroutine;
the largest function is about 25,000 lines and the compile about 50 s. Every
run prints the same lines as before, and the coverage figures, the list of
uncovered lines and the mutants' verdicts are the same. The slice's bench job
takes 3 cores instead of 4, so that the three jobs use the machine's 15.

Step times from four CI runs of fresh clones with an empty HOME (seconds from
the start; other work kept 12 to 13 cores busy in runs 2 to 4, and run 1 ran
beside a lighter load):

.. code-block:: text

   step                              run 1 (9fe9e62)  run 4 (3 slice cores)  run 2 (fork)  run 3 (both)
   bench-top ends                    1616             1918                   559           694
     three bench compiles            451+436+453      546+519+499            50+81+79      71+118+89
     mutants, first proof to end     252              323                    321           381
   bench-slice ends                  1439             1742                   344           514
   ci-flow ends                      319              403                    458           572
     --early slice / top             34 / 43          41 / 53                43 / 48       65 / 67
   CI total                          1617             1919                   560           695

The model, case and document checks take about 2 s together. With the
compile cut, the top's bench job stays the critical path, now bound by the
sign-off command's proofs of the top's mutants (a median of 11 s each, four
at a time).

CI on commit ``d71a6b8`` (both benches' new runs merged, and the fork),
run from a fresh clone with an empty HOME while build A's own checks and
another sign-off shared the machine, passed in 552 s (9.2 minutes). Its
mutants checks: the top 30 of 30 over all modules and 19 of 20 in control
logic (survivor 93), the slice 29 of 30 and 17 of 20; coverage of the top
98.6% of lines. CI on commit ``b5abb20``, on an otherwise idle machine,
passed in 581 s (9.7 minutes). With the same bench (commit ``4c74cac``), the gate-level
checks on build A's netlists passed, 24 of 24 items at each level (349 s
for the top and 548 s for the slice, at ``-j 4``).

What was not checked
--------------------

- Builds A and B were compared at commit ``dec9355``. The offsets of
  ``0c23404`` and the comment changes of later commits were not built twice.
- Flat clock skew rose from 70.7 to 85.1 ps at SS in build A (within the
  100 ps bound); the cause was not looked into.
- Build C's and build D's own checks (the hold-buffer share, flat timing
  and flat skew among them), IR drop, DRC, LVS, bench and mutants were not
  run.
- The top's tree stage was run three times from one placed database, not
  more; the slice's mirroring was seen to vary in two of four runs before
  the change and was not rerun as often after it beyond builds A and B.
