r25: the derivative closed
==========================

Part 2 of release 2.0 took the four-lane derivative from OPEN to SIGNOFF PASS at both levels. This run checked
the content table that the outline comes from, made the locked bench's links run judge the link-up cycle of the
lane count it runs at, split the top's bands from their content, moved the top's M8 pairs to even the lanes' drop,
and repeated the top's layout, its trial, both sign-off runs and the project's checks on the derivative. The
layouts are those of d90e25e on the pinned 4 threads. The lane's layout is that of r22, rebuilt byte for byte (its
placed and final DEF, abstract and SS Liberty equal those of the clean checkout of 510298d). The mutant survivors
are in r24. Excerpts of the reports are in r25_excerpts.txt.

The content table
-----------------

The specification's four-lane content table gave the lane's cells and the top's cells the same area, 3,816.7
um\ :sup:`2`. Each figure was read again from its own report:

=============================== ======================================== ======================================
                                lane (``exu_lane``, ``EXU_LANES=4``)     top, lanes as empty boxes (trial)
=============================== ======================================== ======================================
report                          synthesis's cell report of the lane      trial synthesis's area report
cells                           28,375 and 12 SRAMs                      22,958 and 4 boxes
total in the report             4,805.621 um\ :sup:`2`                   3,816.709 um\ :sup:`2`
SRAMs in it (Liberty area)      988.956 um\ :sup:`2`                     none
cells                           3,816.665 um\ :sup:`2`                   3,816.709 um\ :sup:`2`
floorplan's sum (LEF sizes)     3,816.665 um\ :sup:`2`, its record       read from the report
flops                           3,550 DFFHQN, 1,035.807 um\ :sup:`2`     8,031 DFFHQN, 2,342.773 um\ :sup:`2`
after the scan swap (2_scan)    4,075.5 um\ :sup:`2`                     4,402.1 um\ :sup:`2`
=============================== ======================================== ======================================

The two agree to 0.044 um\ :sup:`2` by chance: the netlists differ in cells (28,375 against 22,958) and in flops
(3,550 against 8,031). Neither figure counts scan flops. Both netlists hold plain flops, and the scan swap comes
after the floorplan, so the table's label "scan flops counted" was wrong and is corrected. The requirements size the
outline on the synthesized cells, so the sum, the outline and the die stand: 281.34 x 140.67 um, 39,576.1
um\ :sup:`2`, under the locked goal of 39,800 um\ :sup:`2`, which the lock check now holds.

The links run at four lanes
---------------------------

Release 1.1's bench expects ``lsu_link_up`` in D+14 after a link reset during a load's read-out, the two-lane cycle,
and the four-lane RTL raises it in D+10, as the interface specifies. ``tb_x4/release_2.0_bench.patch`` changes the
expectation alone, in a copy of release 1.1's bench that make builds for the derivative (``make x4-src``): the
read-out ends in D+4+16/``LANES`` and the link rises two cycles later, or in P+3. Both derivative designs simulate
the copy. ``make test-bench-x4`` shows:

================================================ ===================================================================
Case                                             Result
================================================ ===================================================================
two lanes, release 1.1's RTL                     ``BENCH PASS`` (D+14 and D+12)
four lanes, load buffer empty in its last read   rejected: ``lsu_link_up rise after the dispatch: got 9, expected 10``
four lanes, link held a cycle after the flush    rejected: ``got 11, expected 10`` (and 14 for 13 where P+3 rules)
================================================ ===================================================================

With all ten runs passing, the variants on nine runs and their design files went, and signoff/pending is empty.

The bands
---------

With every cell held in its band, r23's final top had 1,263.1 um\ :sup:`2` of cells in the north band and
3,854.9 um\ :sup:`2` in the south band, 45% and 85% of their rows less the lanes' halo. The field's height stays,
so rows can only move between the bands, and together the bands hold the cells at 69.6% of their rows. At 73% the
south band needs 19.9 um. Eight rows move south (19.44 um, 72 rows), the nearest count that keeps the lanes' edges in
the lower part of a global-route cell: the south edge then lies on a cell boundary and the north edge 0.15 um into
a cell. The south band gets one more VDD strap on M6 at its top. The final stage now prints each band's fill.

====================================== ======================== ========================
Top at four lanes                      r23 (11.07 / 17.28 um)   r25 (8.91 / 19.44 um)
====================================== ======================== ========================
placed, worst setup at SS              met                      met
global route, overflow                 0                        0
global route, SS setup before repair   +30.4 ps                 +14.2 ps
clock tree, register insertion at SS   387.1 ps                 337.0 ps
final cells                            29,490, 5,118 um2        29,410, 5,033.1 um2
north band's cells                     1,263.1 um2, 45%         1,239.2 um2, 56.1%
south band's cells                     3,854.9 um2, 85%         3,793.9 um2, 73.7%
trial top, register insertion at SS    366.2 ps                 344.0 ps
trial top, lane 0's chain              126.5 ps                 132.8 ps
lane limit from the trial              281.7 ps (275 kept)      253.2 ps (253)
====================================== ======================== ========================

The split holds at placement and global route, so it is adopted. The trial's registers see the clock 22 ps earlier,
since the lanes and their pins sit 2.16 um higher, so the lane's limit falls to 253 ps; the lane's own tree is
197.7 ps and the clock check passes against the new limit. The split was first run in a scratch copy of the
repository; the build of d90e25e repeated every figure above exactly.

The top's drop
--------------

Sign-off's IR check on r23's top dropped 4.16 mV on VSS at lane 3, against the top's 4.2 mV share. The drop map
puts every rail's worst at the lanes: VSS 4.10, 3.96, 4.10 and 4.16 mV at lanes 0 to 3, VDD about 3.2 mV. The
check feeds each lane's current in at the middle row of the lane's M7 straps, and that row lies in the 1.1 um gap of
an M8 pair. Reading the current file at lane 3:

- 5.24 mA of the lane's VSS current ran down its east M7 strap for 0.575 um, from the middle row to the edge of the
  pair's VSS strap. At 0.401 ohm a square and 0.544 um width that segment alone is 0.42 ohm, 2.2 mV.
- A four-lane lane has five VSS straps to six VDD, so each VSS strap carries 5.6 mA of the lane's 28 mA, where a
  VDD strap carries 4.7.
- Lane 3's east strap carried the most of any strap. It lies only partly under an M9 VSS strap (0.38 of its 0.544
  um), where the other lanes' east VSS straps lie wholly under one, since the lanes stand 70.04 um apart against
  M9's 5.4 um pitch.

The fix is at the first two causes. The M8 pair sits 0.13 um towards its VSS strap (``strap_shift_m8_top``, a
setting of the derivative's top, 0 elsewhere), which shortens the VSS run and lengthens the VDD run in proportion
to the two rails' drop per micron:

====================== ================================ ================================
Static drop at TT      r23                              r25
====================== ================================ ================================
VDD, worst             3.85 mV (0.550%), south band     3.53 mV (0.504%), lane 0
VSS, worst             4.16 mV (0.594%), lane 3         3.74 mV (0.535%), lane 3
VSS at lanes 0 to 3    4.10, 3.96, 4.10, 4.16 mV        3.68, 3.54, 3.68, 3.74 mV
VDD at lanes 0 to 3    3.18, 3.16, 3.17, 3.06 mV        3.53, 3.51, 3.52, 3.42 mV
====================== ================================ ================================

Both rails keep more than 5% of the top's share (0.57%). Lane 3 still drops most on VSS, by the third cause, which
a grid at M9's pitch cannot remove for all four lanes at once.

Sign-off and the project's checks
---------------------------------

Both sign-off runs pass at d90e25e, with ``--record`` (which wrote runs/signoff.csv's rows for the two names that
the derivative's runs now have, ``exu_lane_x4`` and ``exu_cluster_x4``), and both pass again with ``--release``,
the lane with 28 checks and the top with 30, the record among them, and none open. The top's run reads the lane's
PASS for ``levels``.

========================================= ================================ ================================
Figure (sign-off, r25)                    ``exu_lane_x4``                  ``exu_cluster_x4``
========================================= ================================ ================================
verdict                                   PASS, 27 checks (28 released)    PASS, 29 checks (30 released)
setup at SS, hold at FF                   +16.8, +10.5 ps                  +85.5, +19.1 ps
clock slew at TT, port-register skew SS   37.4 ps, 14.1 ps                 37.6 ps, 7.5 ps
IR drop, VDD and VSS                      1.097%, 1.270%                   0.504%, 0.535%
coverage, lines and branches (ten runs)   99.77%, 99.42%                   99.88%, 99.70%
mutants, all and control (ten runs)       30 of 30, 18 of 20               29 of 30, 17 of 20
cells synthesized, cell area              28,375, 4,379.6 um2              22,949, 5,033.1 um2
wire, power at TT on the workload         183,440 um, 78.09 mW             251,920 um, 98.81 mW
die area (goal at most 39,800 um2)        7,477.4 um2                      39,576 um2
========================================= ================================ ================================

The top's setup at SS fell from +109.6 to +85.5 ps. Its worst path is a refill input into the pass-through's first
stage (``refill_in_data[9]`` to ``u_refill.first_data[9]``): after the port's 515 ps budget come the input buffer and
four buffers that hold repair at FF added, 249 ps in all, and the capturing flop's clock arrives 47 ps before that
of the register to which the input's budget is referred. The top's hold at FF rose from +15.4 to +19.1 ps. The project's checks on the derivative (``make signoff-checks`` with the derivative's list) all pass, among them
flat timing at +12.9 ps setup at SS and +11.0 ps hold at FF in the functional mode, inside lane 3 and lane 1 as at
r23, the clock check against the lane's new 253 ps limit (197.7 ps), the views within 0.58 ps of the top's layout
and 0.26 ps of the lane's, scan shift through all nine chains and equivalence of both final netlists.

The final timing report's spread of the port registers had read the lanes' and SRAMs' clock pins and the ring
clock's registers against ``core_clk``'s mean (-176.8 ps at the top). It now reads the main clock's registers only:
952 within -7.4 ps at SS.

What was not run
----------------

The scratch trial of the split ran only to the final layout and the IR check; its figures are confirmed by the
build of d90e25e. Coverage and mutants were scored on this run's RTL, which part 2 did not change.
