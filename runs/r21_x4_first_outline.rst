r21: the derivative's first outline
===================================

The first full pass of the four-lane derivative (release 2.0) on its first outline, on 8 threads: both levels from
release 1.1's patched RTL with ``EXU_LANES=4`` to GDS, the trial top, the lane's whole sign-off run and the top's
power and drop. Its build folder was on a machine that has since been replaced, so its reports are not kept; the
figures below were taken from them at the time, and r22, on the outline that r21 led to, holds the full record with
excerpts. What r21 decided: taller bands, a wider M8 and M9 grid at the top, and a slew bound on the top's last
buffer before each lane's clock pin.

Outline and trial
-----------------

Synthesis gave the lane 28,387 cells (3,550 registers) and the top 22,962 cells with the lanes as boxes (8,031
registers), so the outline was 281.34 x 140.67 um at 62.0%, the same as r22's, since the content has not changed.
The bands were 8.64 and 14.04 um, as at two lanes, which made the lane 67.878 x 115.830 um (core 65.718 x 113.67 um,
67.5% of it).

The trial top, with the lanes as boxes and a repeater halfway along each outer lane's clock chain, saw its
registers at 383.1 ps at SS, with chains to the lanes' pins of 138.4, 101.3, 100.2 and 136.3 ps before any pad,
which set the lane's limit at 383.1 - 138.4 + 12 + 30 = 286 ps. The dispatch decision met its lanes with +195.7,
+159.9, +94.9 and +79.6 ps after the trial tree. Without the repeaters, one buffer's net to the four lanes broke the
clock slew limit (86.8 ps).

Full pass
---------

================================ ================================ ================================
Figure                           exu_lane (four lanes)            exu_cluster (four lanes)
================================ ================================ ================================
final cells                      32,431, 76.2% of the core        30,547, 94.7% of the core
                                 with the macros                  with the lanes
router violations                0                                0
setup at SS, hold at FF (flow)   +13.8, +8.7 ps                   +77.2, +14.4 ps
clock insertion at SS            189.2 ps (limit 286)             357.9 ps
sign-off                         23 checks pass; bench, coverage, power and drop only (below)
                                 mutants and gatesim fail on the
                                 locked links run
setup, hold (sign-off)           +16.5, +9.5 ps                   \-
power at TT                      78.18 mW (SRAMs 70.47 mW)        99.7 mW
IR drop, VDD and VSS             within 1.4%                      0.638% and 0.618%, over 0.6%
================================ ================================ ================================

The project's checks on the derivative passed but for the top's clock slew: 71.2 ps at lane 3's clock pin, over the
60 ps limit, from the size of the chain's last buffer that brought the lane nearest the top's mean. The top's drop
was 4.46 mV on VDD in the full north band and 4.32 mV on VSS at the lanes' middle rows, against its 4.2 mV share.

The final bands held 2,024.8 um\ :sup:`2` of cells north (95% of the band's free rows) and 3,153.2 um\ :sup:`2`
south (87%). In r22 the bands grew, the top's M8 and M9 straps widened, and the last buffer before each lane is
chosen among those that keep the pin's slew under 52 ps.
