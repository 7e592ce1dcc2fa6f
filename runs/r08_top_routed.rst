r08: the top routed
===================

The trial route of the top in r04 overflowed by 216,461 tracks. Three causes were found on the r03 and r04
layouts, in this order of weight:

- The lane's abstract blocked M1 to M7 over both lanes, so every net between the bands had to leave the lane row
  through the side and middle channels (4.3 to 5.5 um wide). The router counted 4,540 nets across the row's edge
  against 1,994 tracks, and 8,008 of the top's cells (about 830 um2) had been placed in those channels.
- The scan stitcher sorted flops by x last, so the chains jumped between rows: 242,882 um of scan hops (44 um a
  hop), about 40% of all wire, with about 3,700 buffers on the scan inputs.
- Each refill region took the south band's full height at about 26% fill, which pushed load-store logic into the
  north band, and its paths then crossed the lanes up to three times.

The lane now leaves M7 to the top apart from its own straps (r07), the rows beside the lanes are removed, the chains
are stitched row by row, and the refill regions are centred at 1/6, 1/2 and 5/6 of the die and sized by their area.
Each lane is moved 0.1 to 0.2 um west so that its M5 pins fall on the top's tracks (without it, detailed route
stopped on 328 lane pins with no access point, DRT-0073).

===================================================== ========== ===================
Placed top, global route                              Overflow   Placement WNS (ps)
===================================================== ========== ===================
r04 trial                                             216,461
lane abstract with M7 open                            43,156     -234
and the channel rows removed                          618        -417
scan order fixed instead, channels open               9,383      -44
both, placement density 0.70                          0          -183 to -400
both, refill regions by area, top density 0.80        0          0 (hold +20.4)
===================================================== ========== ===================

Clock trees (flow/cts_top.tcl): the lanes' ``core_clk`` pins are taken off the tree, the tree is built to the top's
registers with clock wires estimated on M5 (the platform's estimate made the tree 27 ps slow), and each lane then
gets a buffer chain from the root sized so that its registers, 262.6 ps (SS) and 145.8 ps (FF) behind its pin by
the lane's Liberty, arrive with the top's. ``ring_clk`` has its own tree.

================== =========== ======= ================ =========== =============================
Routed, extracted  core_clk    Spread  ring_clk         Lane pins   Lane registers vs top mean
================== =========== ======= ================ =========== =============================
SS                 345.7 ps    9.1 ps  127.2 ps (2.1)   93.6 ps     +10.6 ps
FF                 183.8 ps    19.8 ps 71.3 ps (2.0)    48.9 ps     +10.9 ps
================== =========== ======= ================ =========== =============================

=================== ====== ================= ========= ========== =========== =======
Stage               Time   SS WNS / TNS      FF hold   Overflow   Router DRC  Cells
=================== ====== ================= ========= ========== =========== =======
6_placed            15 s   0 / 0             (SS +20)                          18,693
7_cts               16 s   +64.3 / 0         +10.0                             19,352
8_grt               6 s    +45.9 / 0         +10.5     0                       19,636
9_route             11 s                                          0            19,636
10_final            3 s    +70.8 / 0         +6.3                 0 markers    19,636
=================== ====== ================= ========= ========== =========== =======

Timed flat with the lanes' final netlists and SPEF (``make flat-timing``), the refill input registers missed hold
at FF by 0.4 ps, 4.5 ps worse than on the lane views. The top now repairs hold with a 20 ps margin, and the flat
hold is +0.5 ps at FF (views +5.6 ps), with setup +123.1 ps at SS (a0b3450). The margin is thin, and ECO room in
the bands is small: the top is at 53% utilization with its bands at their minimum heights.

The first whole sign-off run on the top (a0b3450) passed 25 checks, among them drc, lvs, slack, clocks (skew 20.3
ps, port skew within 11.7 ps, clock slew 37.2 ps), crossings and gatesim. It failed equiv and rtl on the lanes'
scan inputs, which the stitcher rewires, ir at 3.75% (VDD) and 2.83% (VSS) against 1.5%, levels, because the lane's
own run had judged another GDS, and record, which had no row for the top yet.
