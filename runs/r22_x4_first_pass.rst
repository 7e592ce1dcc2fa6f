r22: the derivative's first full pass
=====================================

The first full pass of release 2.0, the four-lane derivative, on the outline that r21 led to: synthesis of both
levels at ``EXU_LANES=4``, the trial top, placement, scan, clock trees, routing, fill, GDS and views of both levels
on 8 threads, the whole sign-off run on ``exu_lane_x4`` and ``exu_cluster_x4`` in both modes, the project's own
checks on the derivative and the testbench at four lanes. The layouts are those of the flow at cc99159; later
commits change only checks, sign-off settings, documents and CI. The sign-off runs of record ran at 9761c6c.
The derivative builds in build/exu_lane_x4 and build/exu_cluster_x4, with the 16-beat load and store buffers and
its own sign-off settings (signoff/exu_lane_x4.toml, signoff/exu_cluster_x4.toml).
Excerpts of the reports are in r22_excerpts.txt.

Synthesis and outline
---------------------

With the released synthesis settings, the lane has 28,387 cells and 3,550 registers (sign-off counts 28,375), and
the top 22,953 cells and 8,031 registers with the four-lane lane's Liberty (sign-off counts 22,949), 22,962 with
the lanes as empty boxes. The block is 4 x 28,387 + 22,953 = 136,501 cells, 1.1% under the plan's 138,000: the
lane is 5% under the plan's 30,000 and the top 28% over its 18,000, for the reasons in the specification
("Floorplan for four lanes").

The floorplan script's sum: 3,816.7 um\ :sup:`2` of top cells and 4 x (3,816.7 + 1,225.7) um\ :sup:`2` of lane
cells and SRAMs make 23,986.3 um\ :sup:`2`; at 62% the core is 38,687.5 um\ :sup:`2`, ``h`` is 140.70 um, and
the nearest whole row gives a die of **281.34 x 140.67 um, 39,576.1 um**\ :sup:`2`, with the core at 62.0%. The
lane is 67.878 x 110.16 um, its core 65.718 x 108.00 um at 71.0%.

Trial top
---------

``make trial-x4`` floorplans and places the four-lane top with the lanes as boxes and builds a trial clock tree,
on the final outline. Two trials ran on it, with the top's M9 straps at 2.0 um and then at 1.68 um:

============================================ ======================== ========================
Figure at SS                                 M9 2.0 um                M9 1.68 um (final)
============================================ ======================== ========================
placement, worst setup                       -116.4 ps                -232.9 ps
top registers' insertion after the tree      367.7 ps                 412.6 ps
chains to lanes 0 to 3 before any pad        134.7, 97.7, 97.4,       138.2, 101.1, 100.8,
                                             133.3 ps                 136.5 ps
dispatch decision into lanes 0 to 3          +72.4, +105.0, +102.0,   +106.0, +163.1, +120.8,
                                             +83.6 ps                 +96.4 ps
into the load-store unit                     +50.3 ps                 +70.0 ps
refill, first stage (across the south band)  +133.1 ps                +132.1 ps
outputs iss, lsu, refill_out, pm             +227.0, +128.0, +109.1,  +176.9, +107.0, +127.0,
                                             +344.2 ps                +289.4 ps
whole top after the tree, setup and hold     +50.3, +37.8 ps          +61.4, +34.7 ps
============================================ ======================== ========================

The lane's limit is taken from the lower trial figure, 367.7 - 134.7 + 12 + 30 = 275 ps (specification). Earlier
trials on the intermediate outlines of this run gave 327.1 and 348.6 ps, so the trial tree's insertion moves by
tens of ps with its placement. The dispatch decision met every lane by more than 70 ps, so its last gating is not
copied (X4-5).

Placement
---------

============================================================ ============== ============== ==============
Top, bands and placement (lane 67.878 um wide)               Placed WNS     Placed TNS     Global route
============================================================ ============== ============== ==============
bands 10.8 / 16.47 um, density 0.80, as at two lanes          -484.7 ps     -17,460.7 ps   23 edges over
cells started in their bands                                  -234.3 ps      -4,614.5 ps
and the field closed to cells                                 -228.1 ps        -602.3 ps
and the lanes' load data registers started south              -208.3 ps      -5,627.3 ps   23 edges over
density 0.75                                                  \-             \-            14 edges over
bands 11.07 / 16.2 um                                         -138.6 ps      -1,170.3 ps    7 edges over
bands 11.07 / 17.28 um (final)                                 -77.7 ps        -231.9 ps    9 edges over
============================================================ ============== ============== ==============

The first placement split the load-store unit between the bands: 530 of its buffer registers and its write pointer
sat in the north band and the slices' write enables in the south band, and the worst path crossed the field five
times. The top's first placement now starts every register in its band, and the field is closed to cells. The
placed top's worst path, -77.7 ps (8.3% of the period, over the 5% aim), is a store word's fan-out from a lane's
store data register to a slice's 16 entries; the clock-tree stage's repair closes it (+89.9 ps after the tree).
The lane placed at -13.3 ps (TNS -43.3 ps).

Global routing of the final top leaves one track over on 9 gcell edges (5 on M6, 4 on M7), each in a gcell just
inside a lane's north or south edge. The derivative's flow goes on to detailed routing with them (its settings
allow it and the stage reports the count), and the detailed router leaves no violation. The first detailed route
left 102 violations, all of the deck's 1.0 um spacing between 2.0 um M9 straps, which are now 1.68 um wide.

Layouts
-------

=================================== ===================================== =====================================
Figure                              exu_lane_x4                           exu_cluster_x4
=================================== ===================================== =====================================
final cells                         31,598 (4,379.6 um2), 79.0% of the    30,739 (5,165.1 um2), 90.7% of the
                                    core with the SRAMs                   core with the lanes
bands, final cells                  \-                                    north 1,846 um2 (66% of free rows),
                                                                          south 3,319 um2 (73%)
router violations, DRC, LVS         0, pass, pass                         0, pass, pass
setup at SS (sign-off)              +16.8 ps                              +109.2 ps
hold at FF (sign-off)               +10.5 ps                              +7.7 ps
clock insertion at SS / FF          197.7 / 106.0 ps (limit 275 at SS)    320.9 / 178.1 ps
port-register skew (own check)      13.9 ps at SS, 11.7 ps at FF          6.6 ps at SS, 8.8 ps at FF
worst clock slew (own check)        52.6 ps (an SRAM clock buffer)        50.8 ps
power at TT (workload)              78.09 mW: SRAMs 70.47, cells 7.62     see below
IR drop VDD / VSS                   1.097% / 1.270% (limit 1.4%)          see below
=================================== ===================================== =====================================

Flat timing of the top with its four lanes (``make flat-timing-x4``): setup at SS +12.9 ps in func (a lane's ALU
path, where the top's own views give +100.2 ps) and +7,554.2 ps in shift; hold at SS +30.6 ps; at FF setup
+261.5 ps and hold +10.6 ps (views +9.9 ps).

The top's sign-off settings count each lane at 19.6 mW, its 7.62 mW of cells from the lane's power run above
plus 12 SRAMs at 1.0 mW (X4-2).

Sign-off runs
-------------

Both levels were judged in both modes, func and shift, at SS, TT and FF, by ``signoff run`` (the run named
``-all``, with all ten locked runs). Their verdicts are OPEN: every failing check is on signoff/pending.

============ ===================================================== =======================================================
Check        exu_lane_x4                                           exu_cluster_x4
============ ===================================================== =======================================================
bench        fails: the links run (below); 12 of 13 items pass     fails: the links run; 13 of 14 items pass
coverage     cannot score with a failing run; see -passing          cannot score with a failing run; see -passing
mutants      cannot score with a failing run; see -passing          cannot score with a failing run; see -passing
gatesim      fails: the links run on both netlists, 18 of 20 pass  fails: the links run on both netlists, 18 of 20 pass
ir           pass                                                  fails on VDD (below)
electrical   pass                                                  fails: 2 pins over 320 ps of slew at SS
levels       not applicable                                        fails: the lane's run is OPEN, not PASS
others       pass: lock, design, size, structure, crossings,       pass: lock, design, size, structure, crossings,
             equiv, rtl, placement, macros, grid, routing, drc,    equiv, rtl, placement, macros, grid, routing, drc,
             lvs, corners, parasitics, slack, clocks, sdc,         lvs, corners, parasitics, slack, clocks, sdc,
             constrained, exceptions, power                        constrained, exceptions, power, goals
============ ===================================================== =======================================================

The locked links run fails at four lanes: "lsu_link_up rise after the dispatch: got 10, expected 14". The locked
bench takes the link-up cycle of the two-lane block, where the load buffer's read-out ends in D + 12; at four lanes
it ends in D + 8, and the link rises in D + 10, two cycles after, as the interface specifies. It stays in as a
listed miss, and the testbench is not edited around it. The other nine runs pass at four lanes.

The top's electrical misses are one net: an ``OA332x1`` in the south band drives a ``NAND3x1`` in the north band
across the 111 um field (0.374 and 0.367 ns at SS against 0.32 ns). The top's drop is over its share on VDD only,
at a clock buffer in the north band's top row.

Coverage and mutants at four lanes
----------------------------------

Coverage and the mutants need every run to pass, so they were scored on the nine locked runs that pass at four
lanes, in the variant ``-passing`` (``signoff run ... -D runs=_passing -D runs_set=passing --only
bench,coverage,mutants``; all nine runs pass there):

============== ======================================= =======================================
Figure         exu_lane_x4                             exu_cluster_x4
============== ======================================= =======================================
lines          99.77%, 861 of 863                      99.88%, 1,721 of 1,723
branches       99.13%, 343 of 346                      99.56%, 671 of 674
mutants, all   29 of 30 caught (96.7%; 1 equivalent)   28 of 30 caught (93.3%; 2 equivalent)
mutants,       18 of 20 caught (90%; 2 equivalent)     16 of 20 caught (80%; 2 equivalent)
control
============== ======================================= =======================================

Three mutants of the "all" set survive at four lanes where none did at two, each a weakness of the locked bench
at four lanes: in the lane, the sources' poison dropped from an operation's result (``exu_lane.sv`` line 617); at
the top, bit 3 of a load's length inverted where the load names its failing lanes (``exu_lsu_load.sv`` line 280),
and the store buffer written at its write pointer in every cycle (``exu_lsu_store.sv`` line 287). The
derivative's own bench now has a case for each: a store buffer held full while the load-store unit keeps its
credits (``+test=full``), and loads poisoned at a link-down, their error reports' lane masks for lengths 16, 2, 3
and 9, and an addition of a poisoned register stored with ``lsu_st_err`` (``+test=poison``). Both pass on the RTL,
and ``make test-mutants-x4`` runs them on a copy of the RTL with each mutant written in, which each rejects. The
sign-off scores above count the locked bench alone, so the three stay survivors there. Of the control survivors, the lane's two in the
divider's set-up and the top's one in the sequencer's reset are those of the two-lane block, which r15 found unable
to change a port under legal inputs; the top has three more, in the store buffer's entry error, the load buffer's
empty flag and a lane divider's finish.

Benches at four lanes
---------------------

From the sign-off runs: unit throughput 97.5%, chain rate 95.2% (X4-3, at least 90), wake overhead 5 cycles, and
the locked links run's load rate 94.1% (the bench's own bound passes at the two-lane depth too, so it cannot
tell them apart). The derivative's own bench (``make links-x4``) streams 256 load beats in 264 cycles and 256 store
beats in 267, each at one beat a cycle after its fill with no gap, and a store behind two and behind three stores
waits 0 cycles. With the two-lane depths (``make test-links-x4``) the same bench fails every case: 295 and 391
cycles, and a store behind three stores waits 4 cycles. Its full-buffer case sends all 32 beats of eight stores as
stored, with 16 of them held in the full buffer for 64 cycles, and its poison case (above) passes. The unit benches at four lanes pass (``make unit-x4``, 7
benches).

CI
--

``bash .ci/run`` passed 53 of 53 steps at 9761c6c from a clean clone with an empty HOME, in 1,546 s (26 minutes),
on 4 threads, beside the derivative's sign-off runs, and 55 of 55 at 10d6d6b, with the derivative's mutant cases
and the cell-class tables added, in 1,407 s (23 minutes), beside the clean-checkout run below, and 55 of 55 at
d8b2f58, after the equivalence rules were merged, in 1,582 s (26 minutes). Of the derivative it ran the locked testbench's ten runs
through sign-off (OPEN on the links run), the unit benches, the link bench and its bad case, synthesis of both
levels with the lane laid out to its views, the trial top, placement of both levels and sign-off's early checks on
them, and the floorplan check. Its placed derivative and trial top were byte-identical to those of this run on 8
threads.

Project checks on the derivative
--------------------------------

All pass: the Vt report (no SLVT, RVT 99.0% of the top's 30,739 cells), the refill pass-through (288 bits through
3 stages), the floorplan and scan targets at both levels (9 chains at the top, 2 in each lane), the clocks with
the lane held to 275 ps and the top's port registers within 30 ps, flat timing in both modes, both levels' timing
views against their layouts (within 0.60 ps), both abstracts, the scan shift through all 9 chains (2,750 to 2,752
flops in each core chain, 217 in the ring chain), the four-state runs at both levels, and equivalence of both
final netlists with the patched RTL at four lanes (``make equiv-x4``; the lane with one gate changed is rejected,
``make test-equiv-x4``).

Two-lane outputs
----------------

The build option leaves the two-lane block as it was. Release 1.2 (1dff3b2) and e906296, the commit after the
build option, the derivative's configurations, its benches and the top's clock-tree additions, were each built from
a clean checkout on 4 threads (``make gds route top-route eco-signoff-inputs lkg-signoff-inputs`` for 1dff3b2,
``make signoff SIGNOFF_FLAGS=--release`` for e906296), and ``scripts/compare_builds.py`` compared the two build
folders: 406 files in both (logs left out), 357 identical, the 10 GDS files among them compared without their
write dates. The 49 that differ are 31 stage stamps (which hold the scripts' content), 6 run times, 3 RTL file
lists and 8 synthesis logs and summaries (which name the checkout's path and the run's CPU time), and
``exu_cluster_eco1/src/rtl/exu_pkg.sv``, the patched copy of the package, which now carries the build option; the
netlists made from it are identical. e906296 also writes ``defines.txt`` in two folders, which 1dff3b2 has not. At
e906296 ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS on all five configurations and all 27 of the
project's checks passed, in 83 minutes beside the derivative's runs.

At 10d6d6b, the last commit that changes a script, CI's clean build was compared with 1dff3b2's the same way: 375
files in both (CI builds no ECO views or GDS), 324 identical, among them the final DEFs of all five
configurations, both levels' synthesized netlists and the recovery's swap lists; the 51 that differ are 31
stamps, 8 run times, 3 file lists, 8 synthesis logs and the patched package.

Findings from the review of release 1.2
---------------------------------------

The recovery's cell classes now come from the Vt report's own table, ``scripts/cell_classes.tsv``, which the Vt
report (``scripts/cell_classes.py``) and the recovery (``flow/cell_classes.tcl``) both read and stop on when it is
bad; ``make test-cell-classes`` shows both readers taking the project's table and rejecting a table with a third
field, one without its header and one without a class. The recovered top's equivalence job is written by the
equivalence template with the recovered lane's own Liberty. The five Vt reports of 1dff3b2 and e906296 (which has
both changes) are byte-identical, as are both levels' swap lists and final DEFs of the recovery among the 357
identical files above, and ``make equiv-lkg`` passed in CI at 9761c6c.

Clean-checkout run
------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_X4=--record`` ran from a clean checkout of 0f91211 on the
pinned 4 threads and exited 0 after 106 minutes, beside CI: SIGNOFF PASS at the release bars on all five
two-lane configurations, SIGNOFF OPEN on ``exu_lane_x4-all`` (22 checks pass; open: bench, coverage, mutants,
gatesim) and ``exu_cluster_x4-all`` (21 pass; open: bench, coverage, mutants, gatesim, ir, electrical, levels),
with the lock check not applicable outside the project's own folder, and all 41 of the project's checks passing,
the derivative's 14 among them. Its derivative's final DEFs, netlists, views and GDS are byte-identical to those of
this run on 8 threads (the GDS without its write dates), so every figure above holds at the pinned thread count,
and its figures are the derivative's rows of runs/signoff.csv. Its two-lane build against 1dff3b2's: 411 files in
both, 360 identical; the 51 that differ are the kinds listed under "Two-lane outputs".

