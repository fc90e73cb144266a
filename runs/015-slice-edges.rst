015: slice views with edge-dependent checks, and the shift ECO over the whole top
=================================================================================

The slice's timing views were 166.5 ps optimistic on setup at SS and 85.2 ps
pessimistic on hold at FF against flat timing (run 013). Two causes were
found on the routed slice. ``write_timing_model`` writes every check
underated and for an ideal edge at the pin, and the top's broadcast nets
(``build_*``, ``cfg_*``, ``bist_start``, ``rst_n``) reached the far slices
with edges of 400 to 1,030 ps, which slow the first cell inside by up to
150 ps. The views carried no transition limit, so neither the top's repair
nor its sign-off saw those edges. Commit ``6ffed01`` measures every check
again with the derates at edges of 5 to 1,280 ps and writes it as a table,
gives the clock pin the edge that the top delivers, and puts the kit's
320 ps limit on every input. The Integration notes, section *Timing views*,
give the comparison with run 013's flat timing.

Run 015 rebuilt the top from synthesis against these views, at 8 threads,
with the ECO of run 014 and the fix of its unrouted nets. Placement now
repairs the edges into the slices:

.. code-block:: text

   [INFO RSZ-0034] Found 363 slew violations.
   [INFO RSZ-0038] Inserted 1492 buffers in 363 nets.

Global route had no overflow, with setup +11.5 ps and hold +5.05 ps. The ECO
then measured shift hold on the routed top and added 167 delay cells before
the seed word gates, two before each east tap and 781 hold buffers, 964
cells in the shift session and 124 in the func session. Their 1,884 nets did
not route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6437.
   [INFO DRT-0199]   Number of violations = 4040.
   [INFO DRT-0199]   Number of violations = 3568.     (64th iteration, unchanged since about the 20th)

The markers lie in the south strip between x = 0 and 80 um, where the seed
registers, their gates and the new hold buffers sit, and in the east strip
beside the egress registers. Run 014 had routed without markers only because
the shift session's nets were never routed. Sign-off was not run on this
database.

The fix is to make these changes at the tree stage, where placement and the
full route take them, and leave the ECO only what the routed top still
needs (commit ``5039199``). The allowance for routing comes from run 015's
routed top read twice, once with placement estimates and once with the
extracted parasitics:

.. code-block:: text

   seed gates, shift hold, estimate less extracted: 18.2 / 13.1 ps mean at SS / FF (24.2 / 17.7 at most)
   ARR est all 558.7 / 302.4, south (2138) 558.2 / 302.7
   ARR ext all 562.1 / 304.9, south (2138) 580.4 / 317.7

The south strip's registers come 22 / 15 ps later once extracted, while the
rest of the top's registers come 30 / 20 ps earlier, so the strip's
allowance against the rest is 52 / 35 ps.
