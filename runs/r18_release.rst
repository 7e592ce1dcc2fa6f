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

How release 1.1 is built
------------------------

Release 1.1 leaves rtl/, tb/ and the flow of release 1.0 untouched. Its RTL and testbench changes are
eco/release_1.1_rtl.patch and eco/release_1.1_bench.patch, which ``make eco-src`` applies to a copy of rtl/, tb/
and model/ in build/exu_cluster_eco1/src. ``make test-eco-bench`` runs the patched benches on release 1.0's RTL,
and each changed check must reject it. flow/eco.tcl starts from release 1.0's routed top before fill, writes the
change into the netlist by design (the gates are listed in r16), places the 16 new cells in free sites with every
start cell locked, and routes only the changed nets. The final stage then fills, checks and extracts the result in
the ECO's own folder. signoff/exu_cluster_eco1.toml holds the ECO to the top's locked limits, with release 1.0's
routed top as the frozen start and the bounds of r16 as goals. The interface ("Sleep and wake") gives the
behaviour of each release.

Check groups
------------

The release run judged these groups at each configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Check group
     - exu_lane
     - exu_cluster (1.0)
     - exu_cluster_eco1 (1.1)
   * - function: design, bench, coverage, mutants, gatesim
     - pass
     - pass
     - pass, with release 1.1's bench
   * - logic: size, equiv, rtl, structure, crossings
     - pass
     - pass
     - pass, against the patched RTL
   * - logic: frozen
     - not used
     - not used
     - pass, with ports, pins, pin order, outline, clock tree and placement kept
   * - timing: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
     - pass
     - pass
   * - layout: placement, macros, grid, routing, power, ir
     - pass
     - pass
     - pass
   * - layout: antenna
     - not applicable, since the kit has no antenna rules
     - not applicable
     - not applicable
   * - decks: drc, lvs
     - pass
     - pass
     - pass
   * - project: lock, levels, goals, record
     - pass, with no goal bounds and no child level
     - pass
     - pass, with the ECO's bounds as goals

Continuous integration
----------------------

``bash .ci/run`` passed 35 of 35 steps at de09055, in a clean clone with an empty HOME, in 19 minutes 56 seconds
on 4 threads. Release 1.0's CI ran its steps one after another and took 37 minutes in the same kind of run.
