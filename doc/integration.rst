Integration
===========

``exu_cluster`` is a hard block with two copies of the hard partition ``exu_lane`` inside it (``LANES`` = 2). It is
a rectangle with a 2:1 outline, long edges north and south, and uses M1 to M7 for signals and M8 and M9 for power.
At placement (r02) the die is 257.0 x 128.5 um. That size will change until the block is routed.
The signals, encodings and registers are specified in :doc:`interface`. This page lists what the chip needs around
the block.


Ports by edge
-------------

========= ========================================================================================================
Edge      Ports
========= ========================================================================================================
north     ``core_clk``, ``ring_clk`` (center), ``core_rst_n``, ``ring_rst_n``, issue port (``iss_*``), ring
          (``ring_*``), power manager (``pm_pdn_req``), scan (``scan_en``, ``scan_in``, ``scan_out``)
south     load-store links (``lsu_*``), each lane's slice of the load and store data under its lane
west      ``refill_in_data``, ``refill_in_ctrl``
east      ``refill_out_data``, ``refill_out_ctrl``
========= ========================================================================================================

The refill pins are on the M4 and M6 tracks of the south band. From the south upward they are
``refill_*_data[0]`` to ``[255]`` and then ``refill_*_ctrl[0]`` to ``[31]``, and every output pin on the east edge is
at the same height and on the same layer as its input on the west edge. The bus passes through exactly three
``core_clk`` register stages with no reset and no other logic, so a neighbour can abut the block on either side
without crossing the bus.


Clocks, resets and modes
------------------------

========== =============================================== ==================================================
Signal     Requirement                                     Note
========== =============================================== ==================================================
core_clk   938 ps in ``func``, 10 ns in ``shift``           must run during core reset
ring_clk   10 ns in both modes, asynchronous to core_clk    must run during ring reset
core_rst_n low for at least 33 ``core_clk`` cycles            asynchronous assertion and release
ring_rst_n low for at least 5 ``ring_clk`` cycles             asynchronous assertion and release
========== =============================================== ==================================================

Both resets are synchronized inside the block. Either may be asserted alone, in any order or together, at any
time. The minimum lengths cover the crossings between the two clocks, which a shorter pulse could leave half done
(see :doc:`plan`). After ``core_rst_n`` rises, the block clears its register file and keeps ``iss_ready`` and
``lsu_link_up`` low for about 40 ``core_clk`` cycles. After ``ring_rst_n`` rises, packets are handled from the 4th
``ring_clk`` cycle, and packets sent through the node while its reset is asserted are lost. The refill bus moves
data through either reset. The edge-by-edge timing is given in :doc:`interface`.

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1, both clocks run at 10 ns, and the 9 chains
(``scan_in[c]`` to ``scan_out[c]``) shift. Chains 0 to 7 are clocked by ``core_clk`` and chain 8 by ``ring_clk``.
``scan_en`` also opens every unit clock gate.


Views
-----

The block is handed over as these views, all built from the final routed database by the project's Makefile.

=================== ===================================================================================
View                Contents
=================== ===================================================================================
GDS                 the block's layout with the lane layouts and SRAM macros merged in
LEF                 abstract with pins, obstructions on M1 to M7 and the M8 and M9 supply straps
Liberty             timing model at SS, 0.63 V, 100 C, the sign-off corner, with TT and FF beside it
netlist             Verilog netlist of ``exu_cluster`` and ``exu_lane`` with scan stitched
SPEF                parasitics of the routed top and lanes
SDC                 the block's constraints for ``func`` and ``shift``
=================== ===================================================================================

The Vt report by instance class goes with them and shows no SLVT instance.


Power hookup
------------

Each lane's supply pins are its M7 straps, which follow its SRAM columns. The top adds M8 horizontal straps in
VDD and VSS pairs and M9 vertical straps (1.6 um wide, 10.8 um pitch) over the whole block, which connect down to
the lanes' M7 straps and the top's own grid. The chip connects to the block's M9 straps. The block's static IR-drop budget is 2% per rail, 1.5% at the top and 0.5% inside a lane, so
the chip's grid is responsible for the drop up to the M9 straps. The rails have no switches and stay on while a
unit sleeps. ``pm_pdn_req`` only reports which unit types are asleep.


The load-store unit's obligations
---------------------------------

The credit links work only if the load-store unit follows the same rules as the cluster, mirrored.

1. At its own reset it sets its load credit count to 8 and empties its store buffer, which must hold at least 8
   beats. It drives ``lsu_peer_up`` low during reset and raises it when ready.
2. It sends a load beat only while both ``lsu_peer_up`` and ``lsu_link_up`` are high and it holds a credit. It
   drives ``lsu_ld_valid`` and ``lsu_ld_data`` from registers.
3. It returns one store credit (one cycle of ``lsu_st_credit``) for every store beat it frees, only while both
   link-ups are high.
4. It ignores ``lsu_ld_credit`` and ``lsu_st_valid`` while either link-up is low.
5. When ``lsu_link_up`` falls after it was seen high with ``lsu_peer_up`` high, the load-store unit flushes its side.
   It restores its load credit count to 8, drops load beats that it has not sent, discards the beats of any store
   that it has not received completely, and completes its own outstanding operations with an error.
6. It lowers ``lsu_peer_up`` for that flush and keeps it low until the flush is done. Its flush must be done before
   it next sees ``lsu_link_up`` high with ``lsu_peer_up`` high, because the cluster does not wait for
   ``lsu_peer_up`` to fall after its own reset. ``lsu_link_up`` stays low for at least 36 ``core_clk`` cycles after
   a core reset is released.
7. When it lowers ``lsu_peer_up`` on its own, it keeps it low until it has seen ``lsu_link_up`` low, and a fall of
   ``lsu_link_up`` while its own ``lsu_peer_up`` is low is not a new link-down. Without this rule the two sides can
   take each other's recovery for a new link-down, one after the other.

Load beats that the cluster has already claimed for a dispatched load are still written to the register file after
a link-down. A load that was waiting for beats completes with poisoned zeros and raises ``iss_err_valid`` with source
``SRC_LOAD``. Store beats that were not yet sent are dropped without an error.

At 2 lanes each link carries at most one beat every two cycles. Loads reach that rate if the load-store unit sends a
beat within 4 cycles of receiving a credit, and stores reach it if the load-store unit returns each store credit
within 13 cycles of the beat, as derived in :doc:`plan`.

No view has been handed over yet.
