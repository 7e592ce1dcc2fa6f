r27: releases 1.3 and 2.1
=========================

This run lays out every delivered level again from one RTL that carries four mends: a link flush held only by the
loads dispatched up to its first cycle, a sleep decision that reads one configuration image, the two-lane
load-store data pins under the lane whose buffer slice holds their word, and hand-off sets that hold both levels'
Vt reports and the top's refill pin order. The RTL in rtl/ now holds release 1.1's change too, so the two-lane top
is laid out from the RTL again rather than through release 1.1's ECO, and the leakage recovery of release 1.2 runs
on it. The recovered two-lane levels are release 1.3, and the four-lane levels are release 2.1. Excerpts of the
reports are in r27_excerpts.txt.

The mends
---------

**Link flush.** The load buffer's empty flag waited for every load in its delay line and read-out, a poisoned one
included, so each load dispatched during a flush held the flush for another 12 cycles (8 at four lanes). Each load
now carries a mark, set when it is dispatched with no flush running and for every load in flight when a flush
starts, and only marked loads hold the flush. The test ``+test=link_flush`` takes 8 (16) beats with two (four)
loads, holds 3 or 40 loads at the head, and issues a load every 4 cycles through the link-down. On the RTL without
the mend the link rose in P+37 and P+333 at two lanes (P+23 and P+171 at four) where P+13 (P+11) is due. With it,
every case rises on time.

**Sleep image.** The prediction was registered from registered copies of BREAK_EVEN and MISS_WEIGHT, a cycle behind
SLEEP_EN, so in the first cycle of a new image the decision mixed it with the one before. The prediction is now
registered from the configuration inputs, as SLEEP_EN is. The test ``+test=sleep_image`` writes BREAK_EVEN 4095 and
SLEEP_EN 0x5 in one crossing over BREAK_EVEN 0 and SLEEP_EN 0: without the mend both types slept (pm_pdn_req
0101) at both lane counts; with it neither sleeps, and the ALU then sleeps exactly at a lowered break-even. A second
round does the same for MISS_WEIGHT.

Both tests are in ``eco/mends_bench.patch``, which applies after release 1.1's bench patch and before the four-lane
patch, and sign-off's bench, coverage and mutant runs include them at every level. ``make test-mends-bench`` runs
each on ``tests/cases/mends_bad``, the RTL with its mend taken out, at two and four lanes, and each fails there.

**Pins.** Slice l of both buffers holds word w of a beat where w mod LANES = l, but the two-lane floorplan put bits
64l to 64l+63 under lane l, and the floorplan check held them to the same rule. Words 1 and 2 of both links, 128
pins, lay a lane's width from their slice. Both now take a pin's lane as (bit div 32) mod LANES. The new check fails
on the top placed by the flow at 1921e34, with 128 of 256 data pins elsewhere, which ``make test-check-floorplan``
keeps as a bad case; the new layouts pass it at both lane counts. The four-lane pin order is unchanged.

**Hand-off sets.** ``make handoff-1.3`` and ``make handoff-2.1`` share one rule. Each writes both levels' Vt
reports and the top's refill pin order from its own final layout, compares both levels' timing models with their
layouts, checks both GDS cell trees and every file, and then copies a folder per level.

The layouts
-----------

The lanes' RTL did not change, and both lanes came out byte for byte as at 1921e34: the two-lane lane's final DEF,
abstract and netlist, and the four-lane lane's final DEF, abstract, netlist and SS Liberty, equal those of a build
of 1921e34 on this machine. The two-lane lane's recovery swapped the same 8,950 cells as in r19. The tops were laid
out again from synthesis on the same outlines (237.6 x 118.8 um and 281.34 x 140.67 um), since the content that
the outline follows moved by less than a row.

============================== ======================== ======================== ======================
Two-lane top                   release 1.1 / 1.2        r27 before recovery      release 1.3 (r27)
============================== ======================== ======================== ======================
synthesized cells              14,756 / 14,641          14,615                   14,615
cell area, um2                 3,617.1 / 3,618.5        3,539.7                  3,539.7
wire length, um                246,341 / 246,640        210,084                  210,084
setup at SS                    +89.7 / +15.3 ps         +60.1 ps                 +17.8 ps
hold at FF                     +18.8 / +18.8 ps         +8.7 ps                  +8.6 ps
drop, VDD / VSS                0.472 / 0.557%           0.487 / 0.557%           0.487 / 0.557%
power at TT                    84.64 / 84.63 mW         84.08 mW                 84.08 mW
LVT cells, swapped             465, 419 (r19)           299                      265
============================== ======================== ======================== ======================

The wire length of the two-lane top fell by 36,000 um (15%). Before, the 128 data pins that moved each lay about a
lane's width (116 um) from their slice, on nets that ran along the south band. The prediction's change also drops the
sleep controller's 56 copies of BREAK_EVEN and MISS_WEIGHT, and the flush's marks add a flop to each stage of the load
delay line and to the read-out. The standard-cell leakage of the block at SS is 277.5 uW after the recovery (279.2 uW
in r19), under the target of 290.50 uW.

Both tops' worst hold path at FF is now a refill input's first stage (``refill_in_data[138]`` at two lanes,
``refill_in_ctrl[21]`` at four), +8.6 and +10.2 ps at sign-off against +14.9 and +12.5 ps in the flow's own final
report. In releases 1.2 and 2.0 sign-off read +18.8 and +19.1 ps. The refill pins did not move (the pin tables in
doc/ are unchanged), so the change comes with the new placement and clock tree of the refill stages.

============================== ======================== ======================
Four-lane top                  release 2.0 (r25)        release 2.1 (r27)
============================== ======================== ======================
synthesized cells              22,949                   23,306
cell area, um2                 5,033.1                  4,985.0
wire length, um                251,922                  247,820
setup at SS                    +85.5 ps                 +87.7 ps
hold at FF                     +19.1 ps                 +10.2 ps
drop, VDD / VSS                0.504 / 0.535%           0.504 / 0.535%
power at TT                    98.81 mW                 98.52 mW
============================== ======================== ======================

The four-lane trial top, run again on the new RTL in CI, reads 340.5 ps of insertion (344.0 ps in r25, from which
the lane's limit of 253 ps was set). The lane's tree of 197.7 ps stays under either.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clone of 1de5515 on 4 threads, from synthesis of every level to the
six sign-off runs and the project's checks, in 123 minutes beside the record run in the working copy and two CI
runs. Before its sign-off runs began the clone was brought to 0ae44d5, whose commits add the sign-off record of the
new layouts (``--record`` cannot go with ``--release``, so the record came from a run of its own on the same
layouts) and correct the recovered top's synthesized netlist in its sign-off configuration, which still named the
ECO's. The clone sits beside the project's working copy, so the lock check ran and passed in every run.

The recovered top's run was killed for memory while CI ran beside it (its RTL check's reader exited with signal 9, and
the kernel's log shows two processes killed for memory), and was run again alone in the same clone, in 12 minutes.
Every configuration then gave SIGNOFF PASS at the release bars, and all 34 of the project's checks passed. The clone's
final DEFs and timing views equal those of the working copy's build byte for byte. ``make handoff-1.3`` and ``make
handoff-2.1`` then built both sets in the clone, and the refill pin tables they wrote equal the committed ones.

=================== ======= ============ ============ ============== ============= ===================
Configuration       Release Setup at SS  Hold at FF   Drop VDD / VSS Power at TT   Mutants, control
=================== ======= ============ ============ ============== ============= ===================
exu_lane            -       +10.5 ps     +11.4 ps     1.252 / 1.084% 151.41 mW     30 / 17
exu_cluster         -       +60.1 ps     +8.7 ps      0.487 / 0.557% 84.08 mW      30 / 19
exu_lane_lkg        1.3     +10.9 ps     +11.4 ps     1.252 / 1.083% 151.36 mW     30 / 17
exu_cluster_lkg     1.3     +17.8 ps     +8.6 ps      0.487 / 0.557% 84.08 mW      30 / 19
exu_lane_x4         2.1     +16.8 ps     +10.5 ps     1.097 / 1.270% 78.09 mW      30 / 18
exu_cluster_x4      2.1     +87.7 ps     +10.2 ps     0.504 / 0.535% 98.52 mW      29 / 17
=================== ======= ============ ============ ============== ============= ===================

The survivors are the mutation points of r15 (two lanes: the top's raw_count reset, the lane's divider setup flag
twice and a bank's write flag reset) and of r24 (four lanes), renumbered. Flat timing of the recovered two-lane top
with its lanes gives +6.7 ps of setup at SS and +10.7 ps of hold at FF, and of the four-lane top +12.9 and +11.0 ps.
Coverage is 99.77 / 99.42% (lines / branches) in the lanes and 99.88 / 99.71% and 99.88 / 99.70% at the tops.

CI
--

CI passed 60 of 60 steps at fbe5781 in 3,672 s (61 minutes) in a clean clone with an empty HOME, beside the release
run, which was in its sign-off runs then. An earlier run at 2a0932e, beside the record run, failed three steps (``make
unit`` and ``make test-bench`` named the copy's folder before it was set, and the hand-off's table variable took the
name of the refill check's macro), which 1453d55 and 1de5515 mend. At ac3e3c5, which differs from fbe5781 only in
documents, CI passed 60 of 60 in 1,506 s (25 minutes) with nothing beside it. Its longest steps were the four-lane
top's function checks with coverage and mutants (851 s) and the two-lane top's layout checks (841 s). At 6432b76,
which gathers the bench bad cases' run into one macro, CI passed 60 of 60 in 1,701 s (28 minutes), again alone.

Not done
--------

- The recovered top's sign-off run in the clone's ``make signoff`` was killed for memory and was repeated alone; the
  verdict of the make run itself is therefore not a single PASS.
- Both tops' hold at FF fell by about 9 ps, to +8.6 and +10.2 ps, on a refill input's first stage. It stays
  positive, and the flow's repair was not changed.
- The four-lane trial top reads 340.5 ps of insertion on the new RTL, and the lane's limit stays at the 253 ps set
  from r25's 344.0 ps.
- The derivative's leakage recovery remains the next job.
