r16: release 1.1, the functional ECO of the top
===============================================

Release 1.1 changes two things at the top, as the specification's "Wake path" and "Ring node" sections give them:
``pm_pdn_req[u]`` rises in the second cycle of a sleep, and ID reads 0x0E12. The lanes stay as released. The
change is made on release 1.0's routed top by ``flow/eco.tcl``, not by running the flow again, and this record
gives its bounds, derived from the logic before the first ECO run, beside what the runs gave.

Netlist change
--------------

The RTL patch touches two registers' next-state logic. Both edits are written into the database by design, at the
D inputs of the registers that synthesis kept under their RTL names:

- ``u_sleep.pm_pdn_req[u]`` loaded ``asleep_next``, the same net as the D input of ``u_sleep.asleep[u]``. It now
  loads ``asleep_next & asleep``. The asleep register has only an inverted output (the scan flop's QN), so each of
  the four units gets an INVx1 on QN and an AND2x2 in front of the request register.
- ``u_ring.u_node.ring_out_data[1:0]`` load the answer bits. With ID 0x0E11 going to 0x0E12, both bits flip exactly
  when a write or read (kind 0 or 1, so bit 31 low) for node 0x11 at address 0x00 arrives outside reset. The D
  input of ``u_ring.u_node.ring_out_valid`` is ``ring_in_valid`` outside reset, so it stands for both of those
  terms. The hit needs 13 data bits low (16 to 23, 25, 26, 27, 29 and 31) and 2 high (24 and 28). Two OR5x1, an
  OR3x1 and a NOR3x1 give "all low", an AND3x1 gives the two high bits with the valid term, a NAND2x1 gives the
  inverted hit, an AND2x2 clears bit 0 and an AO21x1 sets bit 1. The data bits are taken where each first reaches
  logic, after the hold and input buffers of its port.

============================================= ======= =========== =========================================
Edit                                          Cells   New nets    Existing nets that gain or lose a pin
============================================= ======= =========== =========================================
Request from the second cycle, 4 units        8       8           8 (``asleep_next``, asleep QN)
ID 0x0E12                                     8       8           18 (15 data bits, valid, bits 0 and 1)
Total                                         16      16          26
============================================= ======= =========== =========================================

Bounds, derived before the first run
------------------------------------

The ECO configuration (signoff/exu_cluster_eco1.toml) holds them as goals on the frozen check's figures.

=================== ======= ===================================================================================
Figure              Bound   Derivation
=================== ======= ===================================================================================
``cells_added``     22      16 by design, and at most one repair buffer for each of the 6 registers whose input
                            changes
``cells_removed``   0       the change adds logic in front of registers and replaces no cell
``cells_resized``   0       no start cell is resized; repair, if needed, may only add
``cells_moved``     0       every start cell is locked while the new cells are legalised
``nets_rerouted``   96      16 new nets, 26 existing nets with new pins and 6 nets of repair buffers make 48;
                            the router may displace one neighbouring net for each of them
=================== ======= ===================================================================================

The frozen check keeps ports, pins, pin order, outline, clock tree and placement, with no exception, since no cell
is replaced. Its start is release 1.0's routed top before fill (``9_route``): the new cells take free sites that
fill would hold in the final database, so a start with fill would count the fill that they displace as moved or
removed start cells.

Timing of the changed paths is expected to need no repair. The ring registers run at 10 ns, and the data bits are
tapped after their ports' hold buffers, so the new paths are longer than paths that already meet hold. The request
registers gain two gates behind the asleep register and one behind ``asleep_next``.

The run
-------

``make eco`` ran the stage on the top as rebuilt from release 1.0's scripts, in 13 s with the final stage on 4
threads. Every cell of the change went into a free site within 6.4 um of its mean place (eco_id_zeros_high moved
furthest), and the router's incremental detailed route took the changed nets alone, with no violation. The ECO's
configuration then ran whole at 53eccf0 (``signoff run signoff/exu_cluster_eco1.toml --record``): every check
passed but levels, which found that the lane's GDS had been written again since the lane's own last run. In
``make signoff`` the lane runs first.

================================ ============= ============= ===============================================
Frozen figure                    Bound         ECO           Nets or cells
================================ ============= ============= ===============================================
``cells_added``                  22            16            the 16 of the change; no repair was needed
``cells_removed``                0             0
``cells_resized``                0             0
``cells_moved``                  0             0
``nets_rerouted``                96            44            16 new, 26 with new pins, and 2 neighbours
================================ ============= ============= ===============================================

A first sign-off run of the layout, logic, timing and deck groups, made before release 1.1's bench existed, failed
power and IR: their workload run used release 1.0's bench, which read the new ID from the ECO's netlist
(``BENCH FAIL: ring output 91000e12, expected 91000e11``). Every other check of those groups passed then, with the
same frozen figures.

The two neighbours were found by comparing the NETS sections of both routed DEFs: ``clknet_leaf_98_core_clk``
and ``net5011`` each had a few M2 to M4 segments moved by under 0.3 um near x = 195 um, where the router made room
for the new wires. The clock net keeps its cells, places and sinks, which the frozen check's clock tree holds.

Before and after
----------------

================================== ========================= =========================
Figure (sign-off, whole run)       Release 1.0 (r13)         Release 1.1 (ECO)
================================== ========================= =========================
Setup at SS, func and shift        +89.7 ps                  +89.7 ps
Hold at FF                         +18.3 ps                  +18.8 ps
IR drop, VDD / VSS                 0.471% / 0.557%           0.472% / 0.557%
Router violations                  0                         0
DRC (the kit's deck)               pass, 58 windows          pass, 58 windows
LVS                                pass                      pass
Power of the workload              84.59 mW                  84.64 mW
Coverage, lines / branches         99.9% / 99.7%             99.9% / 99.7%
Mutants, all / control             30 of 30 / 19 of 20       30 of 30 / 19 of 20
================================== ========================= =========================

The one surviving control mutant is release 1.0's, the reset of the scoreboard's hazard counters
(rtl/exu_seq.sv:342). ``make eco-registers`` timed the six changed registers on both layouts:

==================================== =========== =========== =========== ===========
Register                             Setup SS    Setup SS    Hold FF     Hold FF
                                     1.0         1.1         1.0         1.1
==================================== =========== =========== =========== ===========
``u_sleep.pm_pdn_req[0]``            +334.4      +303.4      +50.8       +48.3
``u_sleep.pm_pdn_req[1]``            +292.6      +260.7      +57.5       +44.5
``u_sleep.pm_pdn_req[2]``            +412.3      +385.2      +71.4       +47.5
``u_sleep.pm_pdn_req[3]``            +426.9      +396.6      +53.2       +53.3
``u_ring.u_node.ring_out_data[0]``   +584.8      +506.4      +57.1       +92.1
``u_ring.u_node.ring_out_data[1]``   +638.8      +508.6      +43.7       +68.8
==================================== =========== =========== =========== ===========

Sign-off's drc draws its 58 windows at random, so ``make eco-drc-window`` also ran the kit's deck, with KLayout, on
a window of 60 x 12.8 um around the new cells (x = 160 to 220 um, y = 106 um to the north edge) in both GDS files.
The window has 3,807 markers in release 1.0 and 3,809 in the ECO. Only two rules differ: M4.S.5 has 218 and 222,
and M5.S.5 has 62 and 60. Both are among the rules that sign-off's drc finds in stock blocks too and doesn't judge
(it counts 65,559 and 65,574 such markers over its windows), and most markers of such a window come from cells
cut at its edge. Every other rule fires as often before as after.

The request registers lose 25 to 32 ps of setup for their AND2, far from binding, and the answer bits gain hold
from the longer path through the hit logic. Equivalence (``make equiv-eco``) proved the ECO's netlist equal to the
patched RTL in 70 s, and ``make test-equiv-eco`` saw the same netlist told apart from release 1.0's RTL
(``pm_pdn_req[3]`` first). The project's checks on the ECO (Vt report, clocks, flat timing, views, abstract,
scan shift and the four-state run) all passed on this layout.
