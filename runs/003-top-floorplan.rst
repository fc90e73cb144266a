003: top synthesis and floorplan
================================

The top was synthesized by ORFS with the slices as blocks (their abstract
and timing views from run 002) and floorplanned by the project's script.

.. code-block:: text

    17072 4.86E+04 cells           (eight hj_slice blocks included)
   Chip area for module '\hj_top': 46105.138000 (the slices)
   Chip area for top module '\hj_top': 48584.175400

The top's own logic is 17,064 cells and about 2,480 um2, 14% above the
estimate of 15,000 cells. Most of it is the AHB seed registers, the core's
seed shadow, the counters and the lane registers.

The eight slices stand in one column at an 81.0 um pitch, slice 0 at the
south, all in the same orientation, with 6.48 um channels between them (the
limit is 12 um; 4 um was planned, and the channel was widened so that the M8
straps lie over every slice's M6 supply pins). The strips are 12 um west,
12 um east and 24 um south, and the outline is 173.1 x 666.6 um. The M8 and
M9 mesh passes check_power_grid on both nets. Placement, the clock tree and
routing of the top have not been run yet.
