r26: release 2.0
================

Release 2.0 is ec46255. ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of it on 4 threads and
took 125 minutes (7,482 s), from synthesis of every level through release 1.0's layouts, release 1.1's ECO, release
1.2's recovery and the four-lane derivative's two levels to all seven sign-off runs and the project's checks. Every
configuration gives SIGNOFF PASS at the release bars, and all 41 of the project's checks pass. ``make handoff-2.0``
then built release 2.0's hand-off set in the same checkout in 27 s, with the lanes as four child cells of the top's
GDS. For part of the run a CI run shared the machine. The lock check has nothing to compare with in a checkout
away from the project's working copy, where ``signoff lock`` passes.

=================== ======================== ============ ============ ============== ===================
Configuration       Release                  Setup at SS  Hold at FF   Drop VDD / VSS Power at TT (mW)
=================== ======================== ============ ============ ============== ===================
exu_lane            1.0                      +10.5 ps     +11.4 ps     1.246 / 1.083% 151.26
exu_cluster         1.0                      +89.7 ps     +18.3 ps     0.471 / 0.557% 84.59
exu_cluster_eco1    1.1                      +89.7 ps     +18.8 ps     0.472 / 0.557% 84.64
exu_lane_lkg        1.2                      +10.9 ps     +11.4 ps     1.246 / 1.082% 151.22
exu_cluster_lkg     1.2                      +15.3 ps     +18.8 ps     0.472 / 0.557% 84.63
exu_lane_x4         2.0                      +16.8 ps     +10.5 ps     1.097 / 1.270% 78.09
exu_cluster_x4      2.0                      +85.5 ps     +19.1 ps     0.504 / 0.535% 98.81
=================== ======================== ============ ============ ============== ===================

The two-lane figures equal those of r20, and the derivative's equal r25's, whose rows in runs/signoff.csv every run
matched (the record check, at the release bars). The derivative's final DEFs, the top's netlist and SS timing view
and the lane's abstract are byte-identical to those of r25's build, and so is the top's GDS but for its write times.
The top's refill pin table that ``make handoff-2.0`` wrote differs from the one committed at ec46255, which had been
written from r23's layout; the table was written again from the released layout after the release (the pins moved
with the bands), and now equals the one of this run.

``bash .ci/run`` passed 59 of 59 steps at ec46255 in a clean clone with an empty HOME, in 2,118 s (35 minutes),
beside this run and a sign-off run of the top; and 59 of 59 at ea09604, which adds the link bench's change below to
CI's inputs, in 1,300 s (22 minutes), beside only the last minutes of this run. The new steps of
part 2 (the bench patch's cases, the mutant cases and the port-trace comparison) run in the function chains, which
finish before the layout chain. At 474a84e, after the commits below, CI passed 59 of 59 in 1,184 s (20 minutes)
with nothing beside it.

The commits after ec46255 change documents, run records, a review row and the refill pin table, take the link
bench's expected divider results from the reference model in place of a model of its own, with every link-bench case
passing and rejecting as before, and let the refill pin script name the make target in its table's first line. The excerpts of the run are in r26_excerpts.txt.
