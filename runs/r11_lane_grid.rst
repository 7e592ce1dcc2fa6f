r11: the lane's grid, M4.W.3 at the SRAM bars and the lane's IR drop
=====================================================================

Two items of the lane's grid were open after r09: the kit's DRC deck found 328 markers of M4.W.3 in a lane's SRAM
field at the top, and the lane's static IR drop was over its share. The share is now 1.4%, and each SRAM counts at
its Liberty power (about 5.9 mW at the workload) with nothing added.

M4.W.3
------

The deck forbids M4 narrower than 481 nm whose height is an even multiple of the 24 nm minimum width. The grid's via
from the lane's M5 SRAM straps onto the register file's M4 supply bars filled the whole bar: two 216 x 24 nm cuts in
216 x 96 nm of M4, and 96 nm is four minimum widths. The kit's register file is an empty cell in the GDS, so at the
top each enclosure stands alone and is flagged. At the lane, sign-off merges the enclosures with the macro's own
pin shapes, a 5.9 um bar, so the lane's own run cannot see the rule.

The power stage now redraws every supply via whose M4 is an even multiple of the minimum width: each cut keeps its
place and gets its own M4 strip, 24 nm tall and 12 nm past each end of the cut, inside the bar. All 1,920 such vias
of the lane are redrawn, none at the top. The kit's deck, run on one window over each SRAM, found 3,840 markers of
M4.W.3 before and none after, over the lane's 24 SRAMs and the top's 48. Sign-off's own drc runs draw windows at
random: on the lane 36 of 132 windows, 17 of them over the SRAM field, and on the top 68 of 338, 6 of them over an
SRAM field, and neither found M4.W.3. The lane's lvs and macros checks still pass, so every SRAM pin is connected.

IR drop
-------

The voltage maps placed the lane's drop in four places (HEAD grid with the via fix, millivolts at TT):

================================================ ========= ========= ===============================================
Place                                            VDD       VSS       Cause
================================================ ========= ========= ===============================================
SRAM clock buffers (BUFx24) in the wide channels 9.5-10.9  9.9-10.1  the halo cuts the M5 straps beside the columns,
                                                                     leaving up to 5 um of rail to a strap
narrow channels                                  4         9.9-10.0  both borders were VDD, so VSS came across a
                                                                     whole column on M6
SRAMs in columns 0, 2, 4 and 6                   7.7-8.3             the M7 straps sat over the other net's SRAM
                                                                     straps (the strap offset set its centre, 0.27
                                                                     um off)
margins                                                    6.4-7.0
================================================ ========= ========= ===============================================

The grid now gives a channel that has room for a middle strap one net at its borders and the other in its middle,
and a narrower one both nets at its borders; each column's SRAM straps start with the net of its west M7 strap; the
lane's M5 comes at 2.7 um; and the M6 offset is chosen in the power stage, among the steps of the M6 pitch, as the
one that gives every SRAM at least three rows of M6 of each net. All gaps between M7 straps stay at least 4.09 um.

============================================== ========= ========= ============ ============
Grid                                           VDD       VSS       Setup SS     Hold FF
============================================== ========= ========= ============ ============
r09 grid, one-row vias                         1.355%    1.450%    +14.2 ps     +9.9 ps
r09 grid, strip vias                           1.563%    1.414%    +13.9 ps     +10.8 ps
nets by channel width, SRAM straps matched     1.405%    1.274%    +8.7 ps      +6.5 ps
and M5 at 2.7 um                               1.131%    1.189%    +14.5 ps     +10.9 ps
and strip vias                                 1.100%    1.161%    +17.4 ps     +11.1 ps
and M6 offset from a geometric model           1.112%    1.391%    +11.0 ps     +7.5 ps
and M6 offset chosen by trial                  1.164%    1.067%    +10.7 ps     +10.4 ps
============================================== ========= ========= ============ ============

These tries ran on the r09 outline, each with no global-route overflow and no router violation. On a copy of the
new outline the last grid gave 1.146% and 1.065%. What remains sits in the SRAMs themselves (6 to 8 mV), worst in
the edge columns. Hot spots near the clock buffers moved by about 1.5 mV between two otherwise equal layouts, so
figures within 1 mV of each other are not different. The grid costs 3% of wire length and took the share of the
lane over 100% at global route from 20.9% to 24.9%. The figures on the released outline are in the whole sign-off
runs.
