r18: release 1.1
================

Release 1.1 is the ECO of r16 on release 1.0's routed top. The release run started from a clean clone of de09055
with 4 threads: ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from RTL to GDS, applied the patches,
ran the ECO stage, ran the whole sign-off on the lane, the top and the ECO, each held to the release bars, and ran
the project's own checks. ``make handoff handoff-1.1`` then built both releases' hand-off sets. The run took 40
minutes 44 seconds, and the hand-off sets one more minute.

============================== ============================== ============================== ==============================
Run                            exu_lane                       exu_cluster (1.0)              exu_cluster_eco1 (1.1)
============================== ============================== ============================== ==============================
``make signoff``, --release    SIGNOFF PASS, 28 checks        SIGNOFF PASS, 30 checks        SIGNOFF PASS, 31 checks
Own checks                     all 9 of release 1.0 pass      (one run for both levels)      all 7 on the ECO pass
Hand-off set                   \-                             build/handoff                  build/handoff_1.1
============================== ============================== ============================== ==============================

Every figure equals r16's and r13's, and the record check held each run to runs/signoff.csv. The ECO keeps
ports, pins, pin order, outline, clock tree and placement, with 16 cells added, none removed, resized or moved,
and 44 nets rerouted, all within its goals. Setup at SS is +89.7 ps and hold at FF +18.8 ps on the ECO (+18.3 ps
in release 1.0), and its IR drop is 0.472% (VDD) and 0.557% (VSS) against the top's 0.6%. The pending list is
empty.

The Vt reports find no SLVT cell. Each prints the sources it read besides the layout that it classifies: 13 for
the lane and 13 for the top (synthesis and final netlists, the DEF of every stage and the GDS), and 5 for the ECO
(synthesis of the patched RTL, final netlist, ECO and final DEFs, GDS). RVT is 58.0% of the lane's 41,460
standard cells, 97.8% of release 1.0's 21,096 at the top and 97.8% of the ECO's 21,112.

The excerpts of the run are in r18_excerpts.txt.
