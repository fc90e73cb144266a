002: slice placement with ideal clocks
======================================

The slice was synthesized by ORFS, floorplanned by the project's script at
54% utilization (die 149.04 x 74.52 um, core 146.88 x 72.36 um, five SRAMs
along the north edge in facing pairs), given its power grid, scan flops
(DFFHQN to SDFH by an odb swap) and placed with timing-driven global
placement, repair_design and detailed placement. Timing uses the func SDC with
5% derates, 10% on the SRAM and 28 ps of setup uncertainty, clocks ideal.

In the first placements synthesis was allowed SLVT cells, and 28% to 36% of
the cells came out SLVT, against the specification's limit of 25%. The paths
met the clock without them (+4 ps worst on that run), so synthesis now maps
to LVT and RVT only, and later repairs may still use SLVT.

.. code-block:: text

   worst slack max -4.99
   tns max -5.07
   worst slack min 8.75
     SLVT        0    0.0%
   Utilization 55.4%

The worst path runs from an SRAM read port through the per-way key compare
into the insert engine's write decision and back to the SRAM's ce pin:

.. code-block:: text

   239.80  239.80 ^ g_way[1].u_way/u_sram/rd_out[57] (fakeram_256x64)
    29.64  269.44 ^ u_hit_merge/_721_/Y (XOR2x1_ASAP7_75t_L)
    ...    (compare tree of four AND levels, OR5 in the insert engine)
    46.08  869.73 v g_way[1].u_way/_281_/Y (AO21x1_ASAP7_75t_L)
     0.56  870.29 v g_way[1].u_way/u_sram/ce_in (fakeram_256x64)

This is the SRAM read to insert write path that the plan expected to bind.
It is logic depth (12 cells after 240 ps of SRAM clock-to-output with its
10% derate) plus two long nets of about 40 ps each. It is within the 5% that
placement may miss by, and is left to timing repair after the clock tree,
where SLVT may be used. The global router's estimate shows no overflow on M2
to M6 (M2 fullest at 26%), and the placed density in the SRAM channels is
0.39, so no blockages were needed.

Not checked in this run: clock tree, hold with propagated clocks (the SRAM
pins need about 50 ps of hold), and the scan chains, which are not stitched
yet.
