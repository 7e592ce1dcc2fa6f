r13: whole sign-off runs on the new outline
===========================================

Both levels were rebuilt from commit e51ea7e with 4 threads and signed off whole with ``make signoff
SIGNOFF_FLAGS=--record``, the lane first (runs/signoff.csv). Later commits up to this record change documents,
tools/README.rst and the pending list only.

============================== ========================= =========================
Figure                         exu_lane                  exu_cluster
============================== ========================= =========================
Verdict                        SIGNOFF PASS, 27 checks   28 checks pass; levels failed on its stale
                                                         pending row, which is now removed
Setup slack, worst corner      +10.5 ps (SS)             +89.7 ps (SS)
Hold slack, worst corner       +11.4 ps (FF)             +18.3 ps (FF)
Die                            116.10 x 93.96 um         237.60 x 118.80 um (28,227 um2, 2.00:1)
Cells at the end               5,631 um2                 3,617 um2
Port-register skew (limit)     8.5 ps (46.9)             7.6 ps (46.9)
Clock slew at any pin, TT      34.5 ps (60)              34.9 ps (60)
Power at TT, workload          151.3 mW (SRAMs at their  84.6 mW (lanes at 34.6 mW)
                               Liberty power)
IR drop VDD / VSS (limit)      1.246% / 1.083% (1.4%)    0.471% / 0.557% (0.6%)
Coverage, lines / branches     99.8% / 99.4%             99.9% / 99.7%
Mutants, all / control         30 of 30 / 17 of 20       30 of 30 / 19 of 20
Goals                          none bounded              throughput 98.7%, wake 5 cycles, die 28,227
                                                         um2, aspect 2.00
============================== ========================= =========================

The project's own checks (``make signoff-checks``) all pass on these layouts: the Vt mix of every netlist, stage
database and GDS (no SLVT anywhere, RVT 58.0% of the lane's standard cells and 97.8% of the top's), the refill pins
and stages, the floorplan and scan targets, the clock checks (the lane's insertion 226.4 ps at SS against its
280 ps limit, port-register skew within 8.6 ps), flat timing (worst setup +6.3 ps at SS and worst hold +11.1 ps at
FF, both inside a lane), the timing models against the layouts, the abstracts against the GDS, the scan shift
through all 9 chains and the four-state runs.

The timing models differ from the blocks' own port timing of the same paths by at most 1.06 ps (the top's
clock-to-output at SS) and 0.96 ps (the lane's), against the check's bound of 5 ps. The resets' setup arcs are
listed apart, since the model cannot express their maximum delay without the clock's latency.

The kit's DRC deck runs in sign-off on windows drawn at random. The lane's run drew 36 windows, 11 of them over
the SRAM field (windows 9, 12, 14, 15, 17, 19, 24, 25, 26, 28 and 29); the top's drew 58, none over an SRAM. At
the lane the deck sees the macro's merged pin shapes and cannot flag M4.W.3, so the top is where the rule shows.
The deck was therefore also run on its own with KLayout, on one window around each of the top's 48 SRAMs in the
final GDS: no marker of M4.W.3, where the same run found 3,840 before the vias were redrawn (r11). The other rules
that fire in those windows (M4.S.5, M5.S.5 and the via AUX rules) fired there before the change as well, and
sign-off's drc, which allows no class of error beyond a stock block's, passes at both levels.

The top's VSS drop, 3.9 mV against 4.2 mV, has the least margin of the two levels' drops. It sits where the
check feeds lane 0's current into its M7 straps.
