r07: the lane to GDS, with M7 left to the top
=============================================

The lane (commit 6ccbd49) was taken from placement through the clock tree, global and detailed route to a final
stage with fillers, then to GDS and its views, with ``make route`` and ``make gds`` on 4 threads. Repeated runs gave
the same figures.

The top's trial route in r04 overflowed because the lane's abstract blocked every layer over the lanes. The lane
now routes its signals on M2 to M6, its clock on M4 to M6 and its pins on M5, and its abstract blocks M1 to M6 over
the whole lane but only its 21 supply straps on M7 (0.544 um wide, 5.4 um apart). That leaves the top 4.86 um gaps
between the straps, about 1,500 M7 tracks across each lane. The SRAMs now sit on the M4 track grid (moved down 9 to
47 nm), so detailed route needs no extra track pattern and reports no DRT-0073.

=================== ========= ================= ========= ============== ======== =========
Stage               Time (s)  SS WNS / TNS      FF hold   DRC            Cells    Util.
=================== ========= ================= ========= ============== ======== =========
6_placed (ideal)    about 20  -26.9 / -138.5    (SS +22.6)                40,583   67.9%
7_cts, repaired     21 - 27   +6.2 / 0          +10.1                    42,422   69.6%
8_grt, repaired     17 - 23   +7.1 / 0          +10.1     overflow 0     43,740   70.8%
9_route             280 - 350                             0 violations   43,740   70.8%
10_final, func      5         +7.9 / 0          +10.9     0 markers      43,740   70.8%
10_final, shift               +7,590 / 0        +10.9
=================== ========= ================= ========= ============== ======== =========

Without M7 detailed route takes about ten times as long (r04: 27 s), and global route first saw 36% of the die above
115% demand before it converged to no overflow. The clock tree, held to the new 60 ps clock-path slew, comes to
255.4 ps of insertion at SS, so the target moved from 230 to 255 ps, and the top must reach each lane's clock pin
that much earlier than its own registers.

Sign-off's layout and timing groups on this layout (``--only placement,macros,grid,routing,antenna`` and ``--only
parasitics,slack,electrical,clocks,corners``) pass: setup +12.0 ps at SS, hold +10.7 ps at FF, clock skew 27.9 ps,
port-register skew 17.2 ps, clock slew 37.3 ps, latency 256.2 ps, 509,298 vias and no M7 wire. The final
netlist is proved equal to the RTL (26 s), and the Vt report gives 56.2% RVT and no SLVT.

Antennas: the kit's technology LEF has no antenna rules and it has no diode cell, so repair and the checks report
0 and can find nothing, and sign-off reports antenna as not applicable. The 24 SRAM copies abut in 16 pairs
(router warning DRT-9957); their layout is an empty stub in the kit, so no deck has looked at the abutment. FF hold
keeps about 10 ps, the repair margin.
