r14: release 1.0
================

Release 1.0 is commit 912e327. From a clean clone of it, with 4 threads: ``make signoff`` (both levels from RTL to
GDS, the whole sign-off run on the lane and then the top, and ``make signoff-checks``), then ``signoff run
signoff/exu_lane.toml --release`` and ``signoff run signoff/exu_cluster.toml --release``, each with its own
``--out``, and ``make handoff``. The commits after 912e327 change CI's step order, the prerequisites of ``make
early``, documents and run records, none of which enters ``make signoff``.

============================== ============================== ==============================
Run                            exu_lane                       exu_cluster
============================== ============================== ==============================
``make signoff``               SIGNOFF PASS, 28 checks        SIGNOFF PASS, 30 checks
``--release``                  SIGNOFF PASS, 28 checks        SIGNOFF PASS, 30 checks
Own checks                     all 9 pass                     (one run for both levels)
============================== ============================== ==============================

Every figure equals r13's, since the flow repeats exactly at a fixed thread count, and the record check holds them
to runs/signoff.csv: setup +10.5 and +89.7 ps at SS, hold +11.4 and +18.3 ps at FF, IR drop 1.246% / 1.083% in the
lane and 0.471% / 0.557% at the top, the top's die 28,227 um2 at 2.00:1. The pending list is empty. No check is
waived. Antenna is not applicable, since the kit has no antenna rules.

The Vt report by instance class finds no SLVT cell in its layout or in any other source it reads, which each
level's report prints as 13: the synthesis and final netlists, the DEF of every stage and the GDS. (This record
first said 28 files, 14 at each level, counting the layout twice; the report prints 13, as the release run r18
shows again.) RVT is 58.0% of the lane's 41,460 standard cells and 97.8%
of the top's 21,096. The excerpts of the runs and both Vt reports are in r14_excerpts.txt.

Release 1.0 holds the RTL, the testbench, the constraints of both modes, the flow to GDS and the sign-off
configuration of both levels. The integration note ("Integration" in doc/) gives what the chip must provide around
the block, and the refill pin table in doc/, generated from the top's final layout by ``make refill-pins``, gives
the pass-through pin order.

The hand-off set is built into build/handoff by ``make handoff`` and is not committed: the top's GDS with the lanes
as child cells and the kit's cells merged, every cell defined once, the LEF abstract, Liberty at SS with TT and FF,
the final netlist, SPEF at SS, TT and FF, and the SDC of each mode.

What stays open is listed in the README: four mutant survivors that no port can show, the top's 0.3 mV of VSS
margin, and the estimates that rest on the kit's typical-only, layout-less register file.

Since the release
-----------------

Two scripts were mended after the release, and both levels rebuilt with them came out identical (r17). The top's
sign-off setup has since moved into signoff/exu_cluster_setup.toml, which the configurations of both releases
include.
