r23: the derivative's top placed within its aim
===============================================

The four-lane top of r22 placed at -77.7 ps at SS, 8.3% of the period, over the aim of about 5% (item 8 of part
1). This run found why, changed how the top's cells get and keep their band, gave the north band power straps of
its own, and repeated the top's layout, its trial, its sign-off run and the project's checks on the derivative.
The layouts are those of 6920b8c, on the pinned 4 threads; the lane's layout is that of r22, unchanged (below).
Excerpts of the reports are in r23_excerpts.txt.

Why the placed top missed
-------------------------

The top's placement of r22 started every register in its band by name and every other cell in the band of most
of its neighbours, and the field between the bands was closed to cells. Reading the placed top's worst paths cell
by cell showed two causes:

- **Spreading across the field.** The south band holds three quarters of the top's cells. After the first
  placement 822 of the 6,174 registers seeded in the south band stood in the north band, 919 after the
  timing-driven one, among them entries of the store buffer whose input gates stayed in the south band. The worst
  path, -77.7 ps, ran from lane 0's store data register (moved north, away from the lane's pins on its south
  edge) through an ``OR2x2`` in the north band and an ``OAI22x1`` in the south band to entry 12 of slice 0 (moved
  north), across the 110 um field twice, with 30 and 21 fF on the two crossing nets.
- **Chains split between the bands.** The neighbours' vote counts neighbours, not nets or paths, and leaves runs of
  gates between the bands on both sides: with the bands held (a trial below), a store slice's active flag in the
  south band reached an error register in the north band through a gate placed north and a run of gates after
  it placed south, three crossings.

What changed (fe82ecc)
----------------------

- Each gate whose paths all start in one band and end in that band or both, or end in one band and start in both,
  takes that band: no path through it then crosses the field more often than its ends need. The others take the
  band that makes the fewest nets cross, a minimum cut between the fixed cells by maximum flow, and a gate of the
  cut then moves to its loads' band, or else its drivers', where they all share one (``scripts/band_cut.py``,
  over signal nets of up to 200 pins, ports and lane pins by their edge). Of the top's 22,949 cells 14,789 gates
  are placed by their paths' ends and 69 moves follow the cut; 132 nets cross the field; 6,041 cells start in the
  north band and 16,908 in the south band.
- Both placements hold every cell in the band that it starts in, by a region for each band (the south band's
  leaves out the refill stages' regions), which the timing-driven placement removes before the design repair.
- The timing-driven placement keeps none of the buffers that it adds, since those join no region and, with the
  bands held, have no room: they were spread to the die's east and west ends with the gates that they drive. A
  setup repair after the design repair buffers and sizes in its place.
- With the cells held, global routing had no overflow, so the derivative's flow no longer allows any.
- ``make test-band-cut`` runs the cut on a graph worked by hand, which it must match, and on a graph with a line
  that it cannot read, one with a cell and one with an anchor out of range, which it must reject; CI runs it (the
  anchor case was added after CI's run of 1d3e781, and passes).

Trials
------

Each trial placed the top in a scratch folder from the same synthesized netlist, lane views and outline, on 4
threads, and was read at placement (worst setup at SS, with the same report as the flow's). Rows marked "draws"
ran the timing-driven placement with the placer's random draws 1 (its default), 2 and 3 from the same first
placement.

================================================================== ===========================
Trial                                                              Placed worst setup (ps)
================================================================== ===========================
r22's flow (vote, free spreading)                                  -77.7
bands of 9.45 / 18.90, 8.91 / 19.44 and 8.64 / 19.71 um            -175.7, met, -282.9
8.91 / 19.44 um with more M6 straps in both bands                  -205.4
the same at densities 0.75, 0.80 and 0.85                          -221.7, -236.4, -72.3
bands held in the first placement only, vote                       -228.0
a minimum cut alone (no path-end rule, nets of up to 64 pins)      -285.3
the path-end rule and the cut, without the moves                   -171.8
the same, bands held in both placements                            -150.7
the path-end rule, the cut and its moves, draws:                   \
- bands held in both placements                                    -24.9, -21.3, -254.9
- bands held in the first placement only                           -265.6, -542.9, -191.9
- held in both, no buffers kept by the timing-driven placement     -183.7, -184.9, -179.9
- the same, then an incremental one without the regions            -138.1, -190.9, -301.6
- held in both, 1 um gaps every 20 um for the placement's buffers  -219.5, -33.2, -15.4
- the north band alone held                                        -100.7, -90.3, -106.1
- the same, the decision's link-state registers started north      -44.9, -259.4, -167.0
- held in both, no buffers kept, a setup repair (adopted)          met, met, met
================================================================== ===========================

Re-splitting the bands' rows moved the result by hundreds of ps either way, with the spreading across the field
unchanged, so the outline's split stays as r22 derived it. The draw of -254.9 ps had the timing-driven placement's
own buffers, which join no region, at the die's west and east ends; without them every draw met timing. The
adopted flow is the last row, and its first draw is the flow's own: its global route had no overflow.

The layouts
-----------

======================================== ===================================== =====================================
Figure                                   exu_cluster_x4, r23                   r22
======================================== ===================================== =====================================
placed, worst setup at SS                met (worst hold +27.9 ps)             -77.7 ps
after the tree, setup / hold at SS       +72.3 / +49.9 ps (FF hold +20.0)      +89.9 ps setup
global route                             no overflow; SS setup +97.0 ps        9 edges one track over
router violations, DRC, LVS              0, pass, pass                         0, pass, pass
final cells                              29,490 (5,118.0 um2), 90.6% of the    30,739 (5,165.1 um2), 90.7%
                                         core with the lanes
bands, final cells                       north 1,263.1 um2 (45% of free        north 1,846 um2 (66%),
                                         rows), south 3,854.9 um2 (85%)        south 3,319 um2 (73%)
wire length (sign-off)                   261,550 um                            345,640 um
setup at SS / hold at FF (sign-off)      +109.6 / +15.4 ps                     +109.2 / +7.7 ps
clock insertion at SS / FF, skew at SS   373.3 / 206.9 ps, 18.3 ps             320.9 / 178.1 ps
port-register skew at SS (sign-off)      11.3 ps (limit 46.9)                  \-
worst slew at SS (sign-off)              0.259 ns (limit 0.32)                 0.374 ns, 2 pins over
IR drop VDD / VSS (share 0.6%)           0.550% / 0.594%                       0.616% / 0.594%
power at TT (sign-off)                   101.52 mW                             98.68 mW
======================================== ===================================== =====================================

The top's setup at SS is set by a refill input's path to its first stage, and its hold at FF by another. The VDD
drop is now at an input buffer at the south band's west end (3.85 mV), the VSS drop at lane 3 (4.16 mV), as in
r22. The north band's straps (6920b8c) came after a first layout of this run had dropped 0.729% (5.11 mV) on VDD at
a clock buffer in the north band's top row, 8.9 um from the band's only VDD strap; that layout met timing at
placement and gave no slew miss too.

Flat timing of the top with its four lanes (``make flat-timing-x4``): setup at SS +12.9 ps in func (a lane's own
path, as in r22; the top's views give +94.0 ps) and +7,536.8 ps in shift; hold at SS +30.6 ps; at FF setup
+253.6 ps and hold +11.0 ps (views +16.6 ps).

The lane: the changed placement scripts reran its first and timing-driven placement stages, which take the
two-lane branches, and both databases came out byte-identical to r22's, so no later stage of the lane reran. Its
figures and sign-off run are r22's.

Trial top
---------

``make trial-x4`` ran again with the top's placement of r23 and the north band's straps: placed at -43.9 ps (r22:
-232.9 ps on the final outline), registers at 366.2 ps after the trial tree, lane 0's chain 126.5 ps (lanes 1 to 3
89.3, 88.8, 124.4 ps), dispatch into lanes 0 to 3 at +120.6, +135.5, +129.8 and +117.9 ps. The lane's limit from
it would be 366.2 - 126.5 + 12 + 30 = 281.7 ps, so the 275 ps that r22 derived still holds.

Sign-off
--------

``signoff run signoff/exu_cluster_x4.toml --record`` at 6920b8c, in both modes, renewed the top's rows of
runs/signoff.csv: **SIGNOFF OPEN** ``exu_cluster_x4-all``, 24 checks pass; open only bench, coverage, mutants and
gatesim, on the locked links run as in r22, and levels, since the lane's run is OPEN on the same run. The ``ir``
and ``electrical`` checks, which failed in r22, pass, and signoff/pending no longer lists them. The recorded
figures change from r22's: setup slack +109.6 ps (+109.2), hold +15.4 ps (+7.7), cell area 5,118 um2 (5,165),
wire length 261,550 um (345,640) and power 101.52 mW (98.68). The lane's run is r22's.

The project's checks on the derivative all pass (``make signoff-checks`` with only ``SIGNOFF_CHECKS_X4``, 14 of
14): the Vt report, the refill pass-through, the floorplan, both levels' clocks with the lane held to 275 ps,
flat timing, both levels' views against their layouts (the top within 1.06 ps), both abstracts, the scan shift at
both levels, the four-state runs and equivalence of both final netlists with the patched RTL at four lanes.

Timing views a corner a session
-------------------------------

The tool notes now warn that a block's timing views written with several corners loaded give the fast view the
slow corner's delays, which hides hold misses at the top. ``flow/views.tcl`` was read for it: each view is written
in a session of its own, which loads only that corner's Liberty and parasitics, and ``make check-views-*`` times
each corner's view against its layout (both derivative levels pass, the top within 1.06 ps at SS, 0.71 ps at TT
and 0.60 ps at FF, and the two-lane levels pass in CI). Nothing needed to change.

Two-lane outputs
----------------

The changed placement scripts take their two-lane branches at both two-lane levels (no seeds, no band regions).
CI's clean build of 1d3e781 was compared with release 1.2's build (1dff3b2) by ``scripts/compare_builds.py``:
375 files in both (logs left out), 323 identical, among them the first and final placements and the final DEFs of
both two-lane levels and of the recovery's levels; the 52 that differ are 31 stage stamps, 9 run times, 3 RTL file
lists, 8 synthesis logs and the patched copy of the package, the kinds of r22. 78b128e, after CI, changes a
comment in ``flow/band_seeds.tcl`` only: the derivative's first placement reran and came out byte-identical.

CI
--

``bash .ci/run`` passed 56 of 56 steps at 1d3e781 from a clean clone with an empty HOME, in 1,541 s (26 minutes),
on 4 threads, with ``make test-band-cut`` as its new step. Its derivative's first and timing-driven placements of
the top, its trial top's placement and its lane's placement are byte-identical to this run's.

Clean-checkout run
------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_X4=--record`` ran from a clean checkout of 510298d on the
pinned 4 threads and exited 0 after 111 minutes: SIGNOFF PASS at the release bars on all five two-lane
configurations, SIGNOFF OPEN on ``exu_lane_x4-all`` (22 checks pass; open: bench, coverage, mutants, gatesim) and
``exu_cluster_x4-all`` (23 pass; open: bench, coverage, mutants, gatesim, levels), with the lock check not
applicable outside the project's own folder, and all 41 of the project's checks passing, the derivative's 14 among
them. Its derivative's final DEFs, netlists and timing views are byte-identical to this run's, and the rows that it
recorded for the derivative are those of runs/signoff.csv.


Left open
---------

This run ends part 1 of release 2.0: the build option, the trial top, synthesis, the outline, a first full pass of
both levels and the top placed within its aim. Closure to SIGNOFF PASS of ``exu_lane_x4`` and ``exu_cluster_x4``
comes next, then the leakage recovery and the release.

Both levels stay OPEN on the locked links run, which expects ``lsu_link_up`` in D + 14 where the four-lane block
raises it in D + 10, and the top on ``levels`` as well. The other items that closure still has to settle are these.

============================================ ========================================================
Item                                         Figure
============================================ ========================================================
bands with every cell held                   south 85% of free rows, north 45%, so a split nearer
                                             that content (such as 8.91 / 19.44 um) is open
top's VSS drop                               4.16 mV against the 4.2 mV share, 0.04 mV left
trial tree's insertion on the outlines tried 327 to 413 ps (r22), 366.2 ps here
die area                                     39,576.1 um\ :sup:`2`, not yet in the top's locked limits
============================================ ========================================================

r24 and r25 settle these items and take both levels to SIGNOFF PASS.
