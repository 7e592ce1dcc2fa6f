r04: the lane through clock tree and routing
============================================

The lane (two lanes, commit 990b9dd) was taken from placement through the clock tree, global route and detailed
route with ``make route``, which ran twice with identical figures (4 threads, about a minute in all).

=================================== ================= ========= ========== =========
Point                               SS setup WNS/TNS  SS hold   FF setup   FF hold
=================================== ================= ========= ========== =========
Placement (r02, ideal clock)        -6.4 / -10.8      +19.7
After the tree, before repair       -32.2 / -1,176.5  -25.4     +359.2     -33.5
After repair                        -4.3 / -4.3       +31.2     +295.6     +10.0
Global route, after repair          +1.5 / 0          +35.4     +339.4     +12.1
Routed, extracted                   +5.2 / 0          +35.6     +329.2     +12.1
=================================== ================= ========= ========== =========

Insertion delay is 223 ps at SS and 120 ps at FF against a 230 ps target, register skew 18 ps at SS. The 357
registers on port paths sit within 16.5 ps of their mean (the kit's limit is 30 ps, DR-14). The SRAM clocks arrive 10
to 24 ps after the register mean, and hold at the SRAM inputs at FF keeps at least 19 ps (DR-13), with 1,854 hold
buffers against the plan's budget of about 2,800. Global route had no overflow and detailed route ended with no
violation.

Detailed route first stopped with DRT-0073 on 2,343 SRAM pins with no access point: the floorplan places the SRAMs so
that their M4 pins fall between the M4 tracks. The route stage now adds an M4 track pattern at the pins' offset; the
lasting fix is to snap the SRAMs to the M4 grid in the floorplan.

Not run: sign-off, antenna checks, the kit's DRC deck, and equivalence of the routed netlist. The top's clock tree was
tried in a scratch build and its global route overflowed by 216,461 tracks, because the lane's abstract blocks every
layer over the lanes and 4,540 nets must cross their edges; the top is not routed.
