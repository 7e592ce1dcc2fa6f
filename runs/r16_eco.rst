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
