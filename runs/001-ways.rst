001: first synthesis and the choice of WAYS
===========================================

The slice was synthesized with Yosys against the SS RVT Liberty (a quick
script, flattened, ABC at 943 ps, SRAMs as black boxes) at WAYS = 4 and at
WAYS = 5, to choose the number of hash ways that brings the slice nearest the
estimate of 21,000 cells.

.. code-block:: text

   WAYS = 4     8610 4.46E+03 cells
                Chip area for module '\hj_slice': 4455.848600
   WAYS = 5     9716 5.36E+03 cells
                Chip area for module '\hj_slice': 5359.312000

Both counts lie far below the estimate. The estimate assumed about 18,000
logic cells beside roughly 2,600 flops, and the hashes, compares and
multiplexers map to fewer and larger ASAP7 cells than that. WAYS = 5 is the
value in the accepted range (3 to 5) nearest the estimate, so it was chosen.
The slice then holds five macros and the block 40, and the table holds 1,280
entries a lane plus the stash. The probe rate is unchanged.

The flow's own ORFS synthesis (run 002) gives 13,935 cells at WAYS = 5,
because its ABC script maps for delay and keeps the hierarchy. That is still
a third under the estimate. Nothing was added to reach a size.
