r20: release 1.2
================

Release 1.2 is 1dff3b2. ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of it on 4 threads and
took 67 minutes, from synthesis of both levels through release 1.0's layouts, release 1.1's ECO and release 1.2's
recovery to all five sign-off runs and the project's checks. Every configuration gives SIGNOFF PASS at the release
bars, and all 27 of the project's checks pass. ``make handoff-1.2`` then built release 1.2's hand-off set in the
same checkout, with the lanes as two child cells of the top's GDS.

=================== ======================== ============ ============ ============== ===================
Configuration       Release                  Setup at SS  Hold at FF   Drop VDD / VSS Leakage at TT (mW)
=================== ======================== ============ ============ ============== ===================
exu_lane            1.0                      +10.5 ps     +11.4 ps     1.246 / 1.083% 3.1167
exu_cluster         1.0                      +89.7 ps     +18.3 ps     0.471 / 0.557% 0.004148
exu_cluster_eco1    1.1                      +89.7 ps     +18.8 ps     0.472 / 0.557% 0.004167
exu_lane_lkg        1.2                      +10.9 ps     +11.4 ps     1.246 / 1.082% 3.1088
exu_cluster_lkg     1.2                      +15.3 ps     +18.8 ps     0.472 / 0.557% 0.003389
=================== ======================== ============ ============ ============== ===================

The recovered configurations meet their goals: no cell added, removed or moved and no net rerouted, 8,950 cells
resized in the lane (at most 17,411) and 419 at the top (at most 465), and leakage at TT under 3.1097 and
0.003698 mW. Their swap lists and final DEFs are byte-identical to those of r19, and every figure above equals
r19's. The leakage report holds the block's standard cells at SS to 279.235 uW against the target of 290.50 uW, and
the Vt reports find no SLVT in any source, with RVT at 79.6% in the lane and 99.8% at the top.

``bash .ci/run`` passed 43 of 43 steps at 1dff3b2 in a clean clone with an empty HOME, in 1,269 s (21 minutes), on
the same machine while this run was in its first third. At ac33de0 it had passed 43 of 43 in 1,561 s beside two
sign-off runs, and at 30c7d68, after the mends below, in 1,294 s with nothing beside it.

The commits after 1dff3b2 change documents, run records, the tools table and a picture with its rule, and mend
the recovery's script, the Vt report and scan-chain rules and a bad case of the leakage report, each with identical
outputs, and the clock check, which now holds the recovered lane to the lane's insertion limit (226.4 ps against
280 ps). The excerpts of the
run are in r20_excerpts.txt.
