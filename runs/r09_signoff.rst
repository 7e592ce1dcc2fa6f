r09: whole sign-off runs on both levels
=======================================

Both levels were rebuilt from commit 7fac498 with 4 threads (``make route top-route gds``, about 7 minutes from
synthesis) and signed off whole, the lane first, both with ``--record`` (runs/signoff.csv).

============================== ======================= =======================
Figure                         exu_lane                exu_cluster
============================== ======================= =======================
Verdict                        OPEN (ir listed)        OPEN (drc, levels listed)
Checks passed                  26                      28
Setup slack, worst corner      +17.7 ps                +69.1 ps
Hold slack, worst corner       +7.9 ps (FF)            +13.9 ps (FF)
Clock latency, skew            258.7 ps, 26.7 ps       357.3 ps, 22.7 ps
Port-register skew (limit)     14.7 ps (46.9)          11.0 ps (46.9)
Clock slew at registers        41.7 ps                 36.4 ps
Power at TT, workload          175.3 mW                85.0 mW
IR drop VDD / VSS (limit)      1.36% / 1.57% (0.5%)    0.91% / 1.27% (1.5%)
Router violations, opens       0, 0                    0, 0
Coverage, lines / branches     99.8% / 99.4%           99.9% / 99.7%
Mutants, all / control         30 of 30 / 17 of 20     30 of 30 / 17 of 20
Run time, peak memory          about 10 min, 5 GB      about 12 min
============================== ======================= =======================

The lane's IR drop is over its 0.5% share. Sign-off counts each SRAM at 6.87 mW, its Liberty's 5.87 mW at the
workload plus the limits' 1.0 mW, where the requirements take 1.0 mW. Its current enters the lane's M7 straps and
reaches each SRAM through M6 and the SRAM's own M5 straps. The first grid gave 9.61% and 5.84%; the second
(7a53023) puts the M7 straps along the SRAM columns, doubles M5 and M6 and widens the SRAM straps. Solved again
with the same network and every SRAM at 1.0 mW, the second grid gives 1.32% and 1.20% on the layout it was
developed on, so the lane misses its share at the requirements' SRAM power too. What is left sits beside the SRAM
clock buffers in the logic channels. Denser M6 over the SRAM field broke global route or timing.

The top's drop came down from 3.75% and 2.83% to 0.91% and 1.27% with M8 in VDD and VSS pairs across the lanes'
middle row (where the analysis feeds each lane's current in), M9 at 10.8 um, and extra VDD low in the south band.

The kit's DRC deck runs on windows drawn at random. At the top it found 328 markers of M4.W.3 in a lane's SRAM
field: the via enclosures that join the SRAM straps to the macro's M4 supply bars are 96 nm tall, like the bars,
and with the macro an empty stub in the kit they stand alone. The lane's own run drew no window over its SRAMs,
so its drc passed, but the same enclosures are in the lane. Both the drop and these markers are in signoff/pending.
The first top run (at 7fac498, with --record) failed on them before they were listed; run again at 1f46653 on the
same layout, the top is OPEN with 28 checks passing, record among them.

The project's own checks (``make signoff-checks``) all pass on these layouts: the Vt mix (lane 56.5% RVT, top 99.3%,
no SLVT), the refill pins and stages, the floorplan and scan targets, the clock checks (worst clock-pin slew at SS
under 60 ps at both levels), flat timing (worst setup +15.3 ps at SS, worst hold +9.4 ps at FF, both inside a lane),
the scan shift through all 13 chains and the four-state runs.
