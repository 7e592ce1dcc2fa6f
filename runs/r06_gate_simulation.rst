r06: gate-level simulation from random starts
=============================================

Sign-off's gate-level simulation runs the testbench's ten runs on the synthesized and the placed netlist of a
level, the rest of the design as RTL, from three random starts and from all ones. Its first run on the lane
(commit 9935608) failed every run, and the next two failed some starts, for three reasons of the same kind:
something judged state from before the first reset had acted.

============================= ================================================ ==========================
Start                         Failure                                          Fix
============================= ================================================ ==========================
every start                   the bench took a random ``iss_err_valid`` at     errors collected only with
                              cycle 0 as an error naming a missing lane        ``core_rst_n`` high
seed 2, all ones              the sleep controller's dispatch assertion fired  assertions wait for a flag
                              at the first edge                                set in reset (3f9ad0f)
seed 3 (top, synthesized)     the reset synchronizer started with a pulse      the flag needs 16 cycles
                              high, which armed the lane's read-timing         of reset in a row
                              assertions on random history                     (11f8603)
============================= ================================================ ==========================

The flag is assertion state only. It starts clear, so synthesis drops it, and the lane's synthesized netlist came
out byte-identical. After the last fix the check passes 20 of 20 runs at each level (``signoff run ... --only
gatesim``, 228 s for the lane and 163 s for the top), and the bench and design checks pass at both levels.

Not covered here: the routed netlists, which the whole sign-off runs simulate.

RTL freeze
----------

The RTL has been frozen since 11f8603, the last of these fixes, and nothing under rtl/ has changed after it. The
changes made on the way to the freeze each came from a failing check, and the last three (3f9ad0f, c589595, which
arms the sleep controller's checks on the flag itself, and 11f8603) came from this run. A later RTL change needs a
reason from a report, a review finding or a failing test. Release 1.1's change came from review finding E1-1 and is
carried as a patch in eco/, so rtl/ stays as frozen.
