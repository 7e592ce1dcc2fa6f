Runs
====

One row a run that decided something. Times are in ps at the SS corner with 5% OCV and the specification's 28 ps
setup uncertainty, clocks ideal until a tree is built. Overflow and DRC stay empty until a level is routed. Each
run has a short record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`__
     - 4a43d69
     - exu_lane (4 lanes)
     - placement
     - -9.2
     - -10.2
     - +24
     -
     -
     - 69.0 x 123.9 die
   * - `r01 <r01_trial_synthesis.rst>`__
     - 4a43d69
     - exu_cluster (4 lanes)
     - placement
     - -678
     - -145,347
     - +22
     -
     -
     - 301.9 x 150.9 die
   * - `r02 <r02_two_lanes.rst>`__
     - d2923c6
     - exu_lane (2 lanes)
     - placement
     - -6.4
     - -10.8
     - +19.7
     -
     -
     - 119.8 x 101.5 die
   * - `r02 <r02_two_lanes.rst>`__
     - d2923c6
     - exu_cluster (2 lanes)
     - placement
     - -93.6
     - -1,843
     - +22.7
     -
     -
     - 257.0 x 128.5 die
   * - `r03 <r03_store_slices_and_dispatch.rst>`__
     - 286af0f
     - exu_cluster (2 lanes)
     - placement
     - -30.4
     - -30.4
     - +22.5
     -
     -
     - 257.0 x 128.5 die
   * - `r04 <r04_lane_routed.rst>`__
     - 990b9dd
     - exu_lane (2 lanes)
     - detailed route
     - +5.2
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 119.8 x 101.5 die
   * - `r05 <r05_lane_power.rst>`__
     - bcf4fbe
     - exu_lane (2 lanes)
     - power on the routed lane
     - 
     - 
     - 
     - 
     - 
     - 175.8 mW (34.9 mW with SRAMs at 1.0 mW)
   * - `r03 <r03_store_slices_and_dispatch.rst>`__
     - 15660be
     - exu_cluster (2 lanes)
     - placement
     - 0.0
     - 0
     - +22.8
     -
     -
     - 257.0 x 128.5 die
   * - `r06 <r06_gate_simulation.rst>`__
     - 11f8603
     - both levels
     - gate-level simulation from random starts
     -
     -
     -
     -
     -
     -
   * - `r07 <r07_lane_final.rst>`__
     - 6ccbd49
     - exu_lane (2 lanes)
     - final stage, GDS, views
     - +7.9
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 119.8 x 101.5 die
   * - `r08 <r08_top_routed.rst>`__
     - a0b3450
     - exu_cluster (2 lanes)
     - final stage, GDS
     - +123.1
     - 0
     - +0.5 (FF, flat)
     - 0
     - 0
     - 257.0 x 128.5 die
   * - `r09 <r09_signoff.rst>`__
     - 7fac498
     - exu_lane (2 lanes)
     - whole sign-off run
     - +15.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 119.8 x 101.5 die
   * - `r09 <r09_signoff.rst>`__
     - 7fac498
     - exu_cluster (2 lanes)
     - whole sign-off run
     - +61.4
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 257.0 x 128.5 die
   * - `r10 <r10_outline.rst>`__
     - af29813
     - exu_lane (2 lanes)
     - final, views
     - +9.8
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 116.1 x 94.0 die
   * - `r10 <r10_outline.rst>`__
     - af29813
     - exu_cluster (2 lanes)
     - final, views
     - +82.9
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r11 <r11_lane_grid.rst>`__
     - e51ea7e
     - exu_lane (2 lanes)
     - final, IR check
     - +10.7
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 119.8 x 101.5 die (grid trials)
   * - `r12 <r12_top_grid.rst>`__
     - e51ea7e
     - exu_cluster (2 lanes)
     - final, IR check
     - +50.8
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r13 <r13_signoff.rst>`__
     - e51ea7e
     - exu_lane (2 lanes)
     - whole sign-off run
     - +10.5
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 116.1 x 94.0 die
   * - `r13 <r13_signoff.rst>`__
     - e51ea7e
     - exu_cluster (2 lanes)
     - whole sign-off run
     - +89.7
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r14 <r14_release.rst>`__
     - 912e327
     - both (2 lanes)
     - release: make signoff and --release from a clean checkout
     - +10.5 / +89.7
     - 0
     - +11.4 / +18.3 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r15 <r15_mutant_survivors.rst>`__
     - fd4b019
     - both (2 lanes)
     - mutant survivors: new tests, comparison runs
     -
     -
     -
     -
     -
     -
   * - `r16 <r16_eco.rst>`__
     - 53eccf0
     - exu_cluster, release 1.1 ECO
     - ECO on the routed top, whole sign-off run
     - +89.7
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r17 <r17_mends.rst>`__
     - ceb17ee
     - both (2 lanes)
     - release 1.0 rebuilt after two script mends: DEFs and GDS identical to r13's
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
   * - `r18 <r18_release.rst>`__
     - de09055
     - all three: exu_lane, exu_cluster 1.0, exu_cluster_eco1 1.1
     - release 1.1: make signoff --release from a clean checkout
     - +10.5 / +89.7 / +89.7
     - 0
     - +11.4 / +18.3 / +18.8 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r19 <r19_leakage.rst>`__
     - 8a973d4
     - exu_lane_lkg, exu_cluster_lkg (release 1.2)
     - leakage recovery at both levels, whole sign-off runs
     - +10.9 / +15.3
     - 0
     - +11.4 / +18.8 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r20 <r20_release.rst>`__
     - 1dff3b2
     - all five configurations (releases 1.0, 1.1 and 1.2)
     - release 1.2: make signoff --release from a clean checkout
     - +10.5 / +89.7 / +89.7 / +10.9 / +15.3
     - 0
     - +11.4 / +18.3 / +18.8 / +11.4 / +18.8 (FF)
     - 0
     - 0
     - 237.6 x 118.8 die
   * - `r21 <r21_x4_first_outline.rst>`__
     - 24e704d to dbb67dc
     - exu_lane_x4, exu_cluster_x4 (release 2.0, 4 lanes)
     - first outline: trial top, both levels to GDS, the lane's sign-off run, the top's power and drop
     - +16.5 / +77.2
     - 0
     - +9.5 / +14.4 (FF)
     - 0
     - 0
     - 281.34 x 140.67 die
   * - `r22 <r22_x4_first_pass.rst>`__
     - cc99159, 9761c6c, 0f91211
     - exu_lane_x4, exu_cluster_x4 (release 2.0, 4 lanes)
     - first full pass: trial top, both levels to GDS, whole sign-off runs (OPEN), the project's checks
     - +16.8 / +109.2
     - 0
     - +10.5 / +7.7 (FF)
     - 9 edges over at the top's global route; 0 after detailed route
     - 0
     - 281.34 x 140.67 die
   * - `r23 <r23_x4_placement.rst>`__
     - fe82ecc, 6920b8c
     - exu_cluster_x4 (release 2.0, 4 lanes)
     - the top's cells given and held in their bands, placed within the aim; top to GDS, its sign-off run (OPEN),
       the derivative's checks
     - met at placement; +109.6 at sign-off
     - 0
     - +15.4 (FF)
     - 0 at the top's global route
     - 0
     - 281.34 x 140.67 die
   * - `r24 <r24_x4_mutant_survivors.rst>`__
     - 38f9b5d
     - exu_lane_x4, exu_cluster_x4 (release 2.0, 4 lanes)
     - the mutant survivors over the ten runs: three killed by the link bench, three with port traces unchanged
     -
     -
     -
     -
     -
     -
   * - `r25 <r25_x4_closure.rst>`__
     - d90e25e
     - exu_cluster_x4 (release 2.0, 4 lanes)
     - the links run at four lanes, the bands split from their content, the M8 pairs towards VSS; top to GDS, both
       sign-off runs, the derivative's checks
     - met at placement; +85.5 at sign-off
     - 0
     - +19.1 (FF)
     - 0 at the top's global route
     - 0
     - 281.34 x 140.67 die
   * - `r26 <r26_release.rst>`__
     - ec46255
     - all seven configurations (releases 1.0 to 2.0)
     - release 2.0: make signoff at the release bars from a clean checkout, SIGNOFF PASS on all seven, 41 of 41
       project checks, make handoff-2.0
     - +85.5 (top, 4 lanes)
     - 0
     - +19.1 (FF)
     - 0
     - 0
     - 281.34 x 140.67 die
   * - `r27 <r27_mends.rst>`__
     - 0ae44d5
     - all six configurations (releases 1.3 and 2.1)
     - link flush and sleep image mends, two-lane data pins under their slices, hand-off sets with Vt reports and
       pin order; every level laid out again, make signoff at the release bars from a clean checkout, SIGNOFF PASS
       on all six
     - +17.8 (top, 2 lanes), +87.7 (top, 4 lanes)
     - 0
     - +8.6, +10.2 (FF)
     - 0
     - 0
     - 237.6 x 118.8, 281.34 x 140.67 die
