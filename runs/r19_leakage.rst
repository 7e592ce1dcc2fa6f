r19: leakage recovery, release 1.2
==================================

While the car is parked the block's rails stay up, and its power is its leakage at the hot end of the range. Release
1.2 swaps LVT cells for their RVT twins on the routed databases of both levels, wherever slack allows, and changes
nothing else: no cell moves, no wire is rerouted and the clock trees stay as they are. The lane recovers from
release 1.0's routed lane, and the top from release 1.1's routed ECO, timed against the recovered lane.

Every LVT cell of the kit has an RVT twin whose abstract differs only in its Vt implant layers (LVTN and LVTP
against RVTN and RVTP): ``scripts/vt_twins.py`` compares the 202 pairs in the LEF after taking those layers out,
and finds none that differs in size, pins or other obstructions. The deck's only Vt rule (VT.AUX.2) forbids
overlapping Vt layers, which a swap cannot make.

Leakage of release 1.1
----------------------

``make leakage`` on release 1.1's final netlists (the lane of release 1.0 and the ECO's top), at SS (0.63 V, 100 C)
and TT (0.7 V, 25 C), with the timing engine's own leakage of each instance at its default state probabilities.
Standard cells only, in uW; the 24 SRAMs of each lane stand apart at their Liberty's 128.9 uW each, which is a
typical-only estimate and the same at every corner.

========================== ========= ========= ========= ========= =========
Standard cells             Lane, SS  Top, SS   Block, SS Lane, TT  Block, TT
========================== ========= ========= ========= ========= =========
RVT                        37.296    39.274    113.866   2.721     8.291
LVT                        132.750   7.962     273.461   13.695    28.216
sequential                 30.532    20.925    81.990    2.706     6.968
clock                      1.377     0.953     3.706     0.106     0.280
buffers and inverters      29.462    13.711    72.635    2.880     6.881
combinational              108.674   11.647    228.996   10.724    22.378
all                        170.046   47.236    387.327   16.416    36.507
========================== ========= ========= ========= ========= =========

The block is two lanes and the top. LVT is 42% of the lane's cells and 78% of its standard-cell leakage at SS. The
SRAMs add 3,093.6 uW for each lane, 6,187.2 uW for the block, so that at the Liberty's word the block leaks
6.57 mW at SS of which 0.39 mW are standard cells.

Sign-off's power check gave ``leakage_power_mw`` 3.1167 for the lane at TT in the release run of de09055 (r18).
The report's lane total at TT is 3.1100 mW, 0.2% below it. The SRAMs are the same 3,093.6 uW in both, so the
difference lies in the standard cells: 16.42 uW here against 23.10 uW in sign-off, which sums its per-instance
table the same way. The kit states each cell's leakage under conditions that name the output pin as well as the
inputs (an inverter's ``A * !Y``), and at the default duty of 0.5 the engine weighs each pin apart, so such states
count for a quarter where they hold half the time. Sign-off weighs the states by its simulated workload, in which
most nets sit near 0 or 1. The flops, whose conditions name only inputs, agree within 0.5% (2.706 against 2.718
uW). The report's own column of each cell's mean over its Liberty states gives 27.42 uW, 19% above sign-off. The
recovery's figures are compared here in the report's own terms, before against after, and only converted to
sign-off's where a sign-off goal needs them.

Guard band
----------

The recovery judges each swap with the timing engine at SS in both modes, with propagated clocks and the layout's
extracted parasitics. Its guard band is the largest difference between the flow's timing and sign-off's in the
records. The flow's own final report reads setup at SS against sign-off's on the same layout as follows.

============================ ============ ============ ============
Layout                       Flow         Sign-off     Difference
============================ ============ ============ ============
lane, r07 (6ccbd49)          +7.9 ps      +12.0 ps     4.1 ps
lane, release 1.0 (r14)      +6.2 ps      +10.5 ps     4.3 ps
top, release 1.0 (r14)       +76.5 ps     +89.7 ps     13.2 ps
top, release 1.1 (r18)       +76.5 ps     +89.7 ps     13.2 ps
============================ ============ ============ ============

Hold at FF differs by 0.7 ps at most (flow +18.1 ps against sign-off +18.8 ps on the ECO, and 10.9 against 10.7
ps in r07, where the flow was the more hopeful). The guard band is 13.2 ps (flow/recover_settings.tcl). The
recovery's own session, with one scene for each mode and corner and the clocks propagated through the built trees,
reads +6.24 ps on the lane and +74.09 ps on the top at the start, the flow's own figure on the lane and 2.4 ps
below it on the top, so it is below sign-off at both levels.

A swap adds delay, so hold can only lose through a flop's own hold time or through a driver that sees less load
(an RVT input is about 4% lighter). Each swap must leave hold at the cell's pins at the flow's repair margin (10 ps
in the lane, 20 ps at the top) or where it was, and the stage fails if any scene's worst hold falls below that.

The lane keeps every cell on a path through its ports: 19 cells, found by tracing from its inputs (but scan_en,
which reaches every scan flop) and back from its outputs. The top's flat paths across the lanes' ports then keep
their lane delay, while flat setup inside a lane stands at only +6.3 ps.

Derivation
----------

``make recovery-estimate`` measures, on release 1.1's routed levels before fill, each LVT cell's worst setup slack
at SS over both modes and the delay that its twin adds in place (swapped, timed and swapped back), with each
endpoint's worst path and the LVT cells on it. The four clock-tree cells in the lane stay out.

================================== ============== ==============
                                   Lane           Top
================================== ============== ==============
LVT cells                          17,411         465
kept: clock tree, port paths       4, 19          0, 0
slack at SS, least                 +6.2 ps        +76.5 ps
slack at SS, median                +52.2 ps       +137.6 ps
no timed path                      1,159          4
delay of the twin, median / 90%    12.1 / 25.9 ps 14.1 / 25.6 ps
================================== ============== ==============

A cell counts as swapped in the estimate when its own slack keeps the guard band after its twin's delay, and every
worst path that it lies on keeps that much after the cells taken before it, in the recovery's own order: most
leakage saved for each ps of added delay first. The saving of each cell is its leakage in the report above times
the share that its twin saves on the Liberty's mean.

=============== ======== ========= ======== ======== ======= ======= ======== ============ ============
Level           Copies   LVT       Alone    Taken    Seq.    Buf.    Comb.    SS saving    TT saving
=============== ======== ========= ======== ======== ======= ======= ======== ============ ============
exu_lane        2        17,411    15,171   13,623   198     3,908   9,517    81.876 uW    8.875 uW
exu_cluster     1        465       465      449      17      129     303      6.680 uW     0.728 uW
=============== ======== ========= ======== ======== ======= ======= ======== ============ ============

"Alone" counts the cells whose own slack allows the swap, "taken" those that their worst paths also allow. The
block would save 170.4 uW at SS, 44.0% of its 387.3 uW, and 18.5 uW at TT, 50.6%. The estimate sees only each
endpoint's worst path, and a cell on a second path near the guard band may yet be refused, so it is an upper
figure of a kind. The slack can give a quarter with room, so the target is the aim.

Target
------

- The block's standard cells at SS: at most 290.50 uW, a quarter below 387.327 uW. ``make signoff-checks`` holds the
  recovered netlists to it through the leakage report.
- Sign-off's goals at TT scale each level's estimated saving by the same factor (0.5682) that brings the block to
  the target at SS, and carry the level's ratio of after to before over to sign-off's own figure of release 1.1:

  ============ ================ ============ ================= =================== =================
  Level        TT before        TT target    Ratio             Sign-off, 1.1       Goal
  ============ ================ ============ ================= =================== =================
  exu_lane     16.416 uW        11.374 uW    0.6928            23.102 uW cells     3.1097 mW with SRAMs
  exu_cluster  3.676 uW         3.262 uW     0.8875            4.167 uW            0.003698 mW
  ============ ================ ============ ================= =================== =================

The first derivation (b2d29a0) was committed before the first recovery run, but its session timed the clocks as
ideal: the constraints leave propagation to the stage that reads them, and the recovery's session did not ask for
it. It read +11.0 ps on the lane and estimated 50.5% at SS. The first recovery run, with the same fault, swapped
10,144 lane cells and left the lane at -36.1 ps of setup at SS in the flow's final report, so the fault showed
there. The recovery now propagates the clocks of each mode, the estimate above was made again with it before the
second run, and the target and guard band are unchanged. The goals at TT moved with the estimate, from 3.1096 to
3.1097 mW for the lane and from 0.003755 to 0.003698 mW for the top.

Rules as templates
------------------

Before the recovered configurations were added, the Makefile's rules for one configuration (timing reports, GDS,
Liberty a corner a session, abstract, the copies into views/, the mode SDCs, the four-state run, the final stage
of a configuration laid out on another's database, and the hand-off set) were written once as templates, and the
equivalence rules in tools/ likewise. Release 1.0's and 1.1's outputs were then removed and rebuilt with the new
rules and compared with those of the old rules: 223 files (each configuration's Liberty, abstracts, copies, mode
SDCs, merged GDS, four-state reports, timing reports, the equivalence inputs and results, the ECO's final stage,
and both hand-off sets). 214 are byte-identical. The other 9 are GDS files that differ only in the write time in
their headers, and hash the same once it is zeroed. The equivalence results were compared without their timing
lines.

Recovery
--------

``make exu_lane_lkg-recover exu_cluster_lkg-recover`` at 8a973d4 (8 minutes on 4 threads, of which the lane's
decisions take 5). The lane's session measures each candidate as the estimate did, then takes them in the same
order. A swap stands if the cell's own paths keep the guard band, the paths through the cells that it drives keep
the guard band or what they had (a slower output slew reaches their other inputs' arcs too, since the timer
takes the worst slew at a pin), and hold at its pins keeps the hold guard or what it had. Endpoints that still end
below the guard band and below their start then get back the swapped cells on their worst path and driving it:
97 cells in a first round and 15 in a second in the lane, none at the top.

=========================== ====================== ======================
                            Lane                   Top
=========================== ====================== ======================
LVT cells, candidates       17,411, 17,388         465, 465
swapped                     8,950                  419
  sequential                47                     14
  buffers and inverters     2,985                  124
  combinational             5,918                  281
refused, given back         8,326, 112             46, 0
RVT share                   58.0% to 79.6%         97.8% to 99.8%
=========================== ====================== ======================

The recovered lane and top then ran the final stage (fill, checks, netlist and parasitics), their views, GDS and
hand-off set as release 1.0's and 1.1's do.

Leakage after
-------------

``make leakage-lkg``, in uW of standard cells, against release 1.1:

============== ================ ================ ================ ================
Level          SS, 1.1          SS, 1.2          TT, 1.1          TT, 1.2
============== ================ ================ ================ ================
exu_lane       170.046          119.212 (-29.9%) 16.416           10.900 (-33.6%)
exu_cluster    47.236           40.811 (-13.6%)  3.676            2.975 (-19.1%)
block          387.327          279.235 (-27.9%) 36.507           24.775 (-32.1%)
============== ================ ================ ================ ================

The block's standard cells at SS are 279.2 uW against the target of 290.50 uW. The estimate's 44.0% was not
reached: it saw only each endpoint's worst path, and 8,326 of the lane's candidates were refused on paths that
it did not see, or on the slew of the cells that they drive. With the SRAMs the block leaks 6,466 uW at SS, down
from 6,575 uW. Sign-off's power check at TT gives 3.1088 mW for the lane (goal 3.1097), whose standard cells are
then 15.23 uW against 23.10 uW in release 1.1 (-34.1%), and 0.003389 mW for the top (goal 0.003698), against
0.004167 (-18.7%).

Timing
------

Sign-off (``signoff run --record`` on both configurations at 8a973d4), and the project's flat timing of the top
with both recovered lanes:

=============================== ==================== ====================
                                Release 1.0 / 1.1    Release 1.2
=============================== ==================== ====================
lane setup at SS                +10.5 ps             +10.9 ps
lane hold at FF                 +11.4 ps             +11.4 ps
top setup at SS                 +89.7 ps             +15.3 ps
top hold at FF                  +18.8 ps             +18.8 ps
flat setup at SS (in a lane)    +6.3 ps              +6.7 ps
flat hold at FF (in a lane)     +11.1 ps             +11.1 ps
=============================== ==================== ====================

The recovery session's own endpoint counts at SS (setup, both modes) and FF (hold), by slack in ps:

====================== ===== ====== ======= ======= ======== ========= =======
Endpoints              < 0   0-10   10-25   25-50   50-100   100-200   >= 200
====================== ===== ====== ======= ======= ======== ========= =======
lane setup, before     0     2      94      314     487      999       8,821
lane setup, after      0     1      612     394     430      895       8,385
lane hold, before      0     0      1,616   5,047   3,467    587       0
lane hold, after       0     0      1,608   4,896   3,512    701       0
top setup, before      0     0      0       0       11       1,692     10,151
top setup, after       0     0      72      248     506      976       10,052
top hold, before       0     0      1,461   8,076   2,099    214       0
top hold, after        0     0      1,461   8,068   2,097    224       0
====================== ===== ====== ======= ======= ======== ========= =======

Against release 1.0's lane, the port timing of ``make check-views`` moves later by at most 0.03 ps on any arc at
SS, TT and FF (the setup checks of a few inputs), and earlier by up to 1.14 ps (the clock to scan_out[0]), where
the port flops' other loads are now lighter RVT inputs. The top's flat timing, which holds every such path, stays
non-negative in both modes at both corners. Both recovered views are within 1.06 ps of their layouts. Clock trees, insertion (226.4 ps in the lane)
and port-register skew are unchanged.

IR drop and layout
------------------

.. image:: ../doc/images/exu_lane_lvt.png
   :alt: the lane's LVT implant in release 1.0 and in release 1.2

The lane's LVT implant in release 1.0 (left) and 1.2 (right), drawn from the GDS by ``scripts/vt_picture.py``
(``make doc/images/exu_lane_lvt.png``). It covers 2,494 um2 before and 1,409 um2 after, fill included, which takes
the implant of its neighbours. The white field in the upper half is the SRAM array. What stays LVT lies mostly in
the logic below the SRAM field and along its top edge, on paths whose slack is below the guard band.

Static drop at the sign-off power: lane 1.2456% / 1.0823% (VDD / VSS) against 1.2459% / 1.0829% before, top
0.4716% / 0.5573% as before. Sign-off's frozen check finds no cell added, removed or moved and no net rerouted,
with 8,950 cells resized in the lane and 419 at the top, and DRC, LVS and routing pass. The swaps change only the
Vt implant layers, so the masks that change are LVT's, and with them the fill that the final stage puts beside
the swapped cells.

Failed tries
------------

- First run (at b2d29a0): the session timed the clocks as ideal. It swapped 10,144 lane cells, and the flow's
  final report then read -36.1 ps of setup at SS in the lane. The derivation was made again with propagated
  clocks before the second run.
- Second run (at 7c974e4): 9,109 lane cells swapped, and the final report read +6.6 ps, but one endpoint
  (u_fadd.s1_y_field_res[12]) went from +9.65 to +7.14 ps in the flow's timing, below the guard band and below its
  start, with every cell of its path unchanged: the swapped cells that drove the side inputs of its adders gave
  those adders a slower output slew. Sign-off read the lane at +10.1 ps. The load check and the endpoint give-back
  above came from it.

The sign-off runs' check lines, frozen items, goals and drop, the project's checks and the leakage and Vt reports
are excerpted in r19_excerpts.txt.

After the release run (r20) the project's clock check was found to look up the lane's insertion limit by the
configuration's name, so on ``exu_lane_lkg`` it had only noted that no limit was set. It now takes the design's
settings (78199c0), and the recovered lane is held to 280 ps: 226.4 ps, as before.
