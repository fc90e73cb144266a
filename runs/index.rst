Runs
====

One row per run that decided something. Slack is in ps at the corner named
(setup at SS, hold at FF), area is the synthesized standard-cell area in um2
without the macros, and "overflow" is the global router's estimate. A dash means that the
stage did not produce the figure. "After 54c3be2" means the flow of that
commit with the clock-tree and ECO scripts as they stood before their later
fix; rebuilding from a later commit reruns the slice from the clock tree. Each run has a record below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - 001
     - hj_slice
     - 3eb1c96
     - synthesis (quick, WAYS 4 and 5)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,610 / 9,716
     - 1,704 / 1,919
   * - 002
     - hj_slice
     - 2872009
     - placement
     - -4.99
     - -5.07
     - +8.75
     - 0
     - \-
     - 14,298
     - 2,028
   * - 003
     - hj_top
     - 2872009
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17,064
     - 2,479

   * - 004
     - hj_slice
     - after 54c3be2
     - routed, final database and GDS
     - +33.99
     - 0
     - -0.73
     - 0
     - 0 (router)
     - \-
     - \-

   * - 006
     - hj_slice
     - after 54c3be2
     - sign-off (whole run)
     - +21.4
     - 0
     - +2.8
     - 0
     - 0
     - 17,565
     - 2,670

   * - 007
     - hj_slice
     - 32f308f
     - routed, final database, GDS and views
     - +33.5
     - 0
     - +3.64
     - 0
     - 0 (router)
     - 17,158
     - 2,641

   * - 008
     - hj_top
     - e4e5f30
     - routed, final database and GDS
     - -175.1
     - -777
     - -70.1
     - 0
     - 0 (router)
     - 24,790
     - 3,870

   * - 009
     - hj_slice
     - 7ab4d49
     - sign-off (whole run)
     - +38.8
     - 0
     - +3.6
     - 0
     - 0
     - 17,158
     - 2,641

   * - 009
     - hj_top
     - 7ab4d49
     - routed; sign-off (whole run)
     - -99.3
     - -259
     - -47.9
     - 0
     - 0 (router)
     - 25,264
     - 3,912

   * - 010
     - hj_slice
     - be833c5
     - routed; sign-off (whole run)
     - +14.5
     - 0
     - +2.8
     - 0
     - 0
     - 17,158
     - 2,640

   * - 010
     - hj_top
     - be833c5
     - routed; sign-off stopped after timing
     - -22.1
     - -25
     - -89.9
     - 0
     - 0 (router)
     - \-
     - \-

   * - 011
     - both
     - e252335
     - bench and mutants only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - 012
     - hj_slice
     - 5c0cfb8
     - sign-off (whole run), SIGNOFF PASS
     - +14.5
     - 0
     - +2.8
     - 0
     - 0
     - 17,158
     - 2,640

   * - 012
     - hj_top
     - 67ac388
     - routed; sign-off (whole run)
     - +9.2
     - 0
     - -52.4
     - 0
     - 0 (router)
     - 24,688
     - 3,883

   * - 013
     - hj_top
     - 2571916
     - routed; sign-off (whole run)
     - -11.7
     - -12
     - -25.5
     - 0
     - 0 (router)
     - 23,689
     - 3,811

   * - 014
     - hj_top
     - 067314e
     - ECO on run 013's routed top; sign-off stopped at LVS (873 open nets)
     - 11.6 (flow)
     - 0 (flow)
     - 5.0 (flow)
     - 0
     - 0 (router)
     - 24,724
     - 3,894

   * - 015
     - hj_top
     - 6ffed01
     - routed; ECO route left 3,568 router markers, no sign-off
     - 10.3 (flow)
     - 0 (flow)
     - 5.0 (flow)
     - 0
     - 3,568 (router)
     - 25,343
     - 3,966

   * - 016
     - hj_slice
     - 4321db7
     - sign-off again on run 012's layout, new testbench; SIGNOFF PASS
     - 14.5
     - 0
     - 2.8
     - \-
     - 0
     - 17,155
     - \-
   * - 016
     - hj_top
     - e850ee0
     - routed; sign-off (whole run)
     - -41.9
     - -42
     - 1.0
     - 0
     - 0 (router)
     - 25,531
     - 4,024

   * - 017
     - hj_top
     - 1a7f0b2
     - ECO and final again with the trim; sign-off (whole run)
     - 17.9
     - 0
     - 1.0
     - 0
     - 0 (router)
     - 25,531
     - 4,024
   * - 018
     - hj_top
     - d93f7dc
     - ECO (30% slew margin, measured wire RC, trim by name) and final; top sign-off
     - 11.2
     - 0
     - 0.8
     - 0
     - 0 (router)
     - 25,772
     - 4,086
   * - 019
     - both
     - e80a1b7
     - make signoff in a fresh clone (ECO rerun after two fast-forwards from 2a5b2b3); both sign-offs, own checks, --release
     - 26.4
     - 0
     - 1.1
     - 0
     - 0 (router)
     - 25,765
     - 4,085
   * - 020
     - both
     - ad5f5eb
     - make signoff in a fresh clone (ECO rerun after two fast-forwards from cc1d168); both sign-offs, every own check passes
     - 10.2
     - 0
     - 1.2
     - 0
     - 0 (router)
     - 24,908
     - 4,023
   * - 021
     - hj_top
     - 15d81b9
     - RTL testbench only (reset sweeps, twelve runs pass; requests from BUILD and BIST deliveries added in 86c4f41)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - 022
     - both
     - 18fa6f4
     - bench, coverage and mutants at RTL, gate-level simulation of the top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - 023
     - both
     - dec9355, 0c23404
     - two builds of both levels from empty folders, identical at every stage; build A signed off without --record (setup, hold as given), build C the top's ECO and final of 0c23404 (sign-off timing checks only: setup +12.0, hold +3.2)
     - 26.9
     - 0
     - 1.9
     - 0
     - 0 (router)
     - 25,016
     - 3,995
   * - 024
     - both
     - 94e8955 to 8a64423
     - RTL fix of design review D1 and D2; slice built at 5fdfa0e (unchanged inputs), top from synthesis, ECO and final again after the slew fix (36ea811), make signoff at 8a64423: both sign-offs pass
     - 12.8
     - 0
     - 2.2
     - 0
     - 0 (router)
     - 25,375
     - 4,019

.. toctree::
   :maxdepth: 1

   001-ways
   002-slice-placement
   003-top-floorplan
   004-slice-route
   005-bench-mutants
   006-slice-signoff
   007-slice-rebuild
   008-top-route
   009-signoff-both
   010-clock-tree
   011-mutant-tests
   012-top-grid-trunks
   013-south-trunk
   014-shift-eco
   015-slice-edges
   016-tree-shift-clocks
   017-vt-trim
   018-eco-slew-margin
   019-release-signoff
   020-views-references-tree
   021-reset-sweeps
   022-bist-data-path-tests
   023-repeatable-builds-port-references
   024-core-reset-crossings
