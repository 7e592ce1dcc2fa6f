r12: the top's grid within its 0.6% share
==========================================

The top's share of the IR-drop limit fell from 1.5% to 0.6% (4.2 mV at TT's 0.7 V). On the new outline (r10) the
top's grid, with M5 to M9 at 10.8 um and extra M5, a low VDD M6 and a low VDD M8 strap in the south band, dropped
7.49 mV on VDD and 7.02 mV on VSS, both in the south band, and up to 5.9 mV on VSS where the check feeds each
lane's current in, at the middle row of the lane's M7 straps. The north band stayed near 3 mV.

The south band's current reached M7 through few via sites: with M6 at 10.8 um, M6 crossed the band once for each
net, so each M5 strap carried its cells' current up to 10 um to an M6 crossing. A look at the currents of each
segment, and later an estimate of each layer's share on the exported layout, put most of the drop in the rails
and the single stacks of vias from M2 to M5, then in the M5 runs to the M6 straps. At the lanes it sat in the M7
stub to the M8 strap, the M7 to M8 vias, and M8 to the nearest M9 strap.

================================================ ============== =============== ============================
Grid                                             Global route   VDD / VSS (mV)  Setup SS / hold FF (ps)
================================================ ============== =============== ============================
r10 grid                                         no overflow    7.49 / 7.02     +82.9 / +13.9
M5 at 2.7, M6, M7, M8 and M9 at 5.4 um           overflow                       
M7 at 5.4 between the M5 straps, M8, M9 at 5.4   3 edges                        
M8 and M9 at 5.4, low straps removed             1 edge                         
same, top placement density 0.76                 no overflow    14.5 / 7.45     +81.8 / +12.4
M6 at 5.4 um                                     1 edge                         
low VDD M6 and a middle VSS M6 in the band       no overflow    8.74 / 5.84     +88.7 / +10.5
M5 at 5.4 even, M9 at 5.4, band M6 every 1.8 um, no overflow    4.32 / 5.20     +103.9 / +15.0
low VDD M8, refill density 0.40
and M5 at 3.6 um                                 no overflow    3.29 / 3.47     +57.2 / +16.7
and refill density back to 0.50                  no overflow    3.29 / 3.10     +50.8 / +15.6
================================================ ============== =============== ============================

The overflows all stood at the lanes' edges, where the lanes' M5 pins rise into the bands, or in the south band
under the refill bus, so denser M5, M6 and M7 everywhere took the tracks those wires need, and even M8 at 5.4 um
tipped one edge. The grid kept is M5 at 3.6 um for each net (closer straps add via pads on M3 and M4, the top's
busiest layer), M6 at 10.8 um with six more straps in the south band so that one of each net comes about every
1.8 um there, a low VDD M8 strap under the refill stages, M8 pairs at 10.8 um with one pair across the lanes'
middle row, and M9 at 5.4 um so that a lane's strap reaches M9 over at most 2.7 um of M8. A lower density of the
refill regions did not help and was dropped.

These figures are on the lane of r10. The lane's own grid changed at the same time (r11) to 11 M7 straps of each
net, where it had 12 VDD and 8 VSS, and the top's figures on the released layout are in the whole sign-off run.
