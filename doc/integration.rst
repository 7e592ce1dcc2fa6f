Integration
===========

``exu_cluster`` is a hard block with two copies of the hard partition ``exu_lane`` inside it (``LANES`` = 2). It is
a rectangle with a 2:1 outline and its long edges north and south. Its signals use M1 to M7, and M8 and M9 carry
only power. The layout of release 1.3 (run r27) is 237.60 x 118.80 um. The signals, encodings and registers are
specified in :doc:`interface`, and what the chip must provide around the block is given here.


Ports by edge
-------------

========= ======== ===================================================================================================
Edge      Layers   Ports
========= ======== ===================================================================================================
north     M5, M7   ``core_clk`` and ``ring_clk`` (near the middle), ``core_rst_n``, ``ring_rst_n``, issue port
                   (``iss_*``), ring (``ring_*``), power manager (``pm_pdn_req``), scan (``scan_en``, ``scan_in``,
                   ``scan_out``)
south     M5, M7   load-store links (``lsu_*``). Word ``w`` of ``lsu_ld_data`` and ``lsu_st_data`` (bits
                   ``[32w+31:32w]``) lies under lane ``w mod LANES``, the lane whose buffer slice holds it: at 2
                   lanes words 0 and 2 under lane 0 and words 1 and 3 under lane 1, at 4 lanes word ``l`` under
                   lane ``l``. The links' single-bit pins lie near the middle
west      M4, M6   ``refill_in_data``, ``refill_in_ctrl``
east      M4, M6   ``refill_out_data``, ``refill_out_ctrl``
========= ======== ===================================================================================================


Clocks
------

============ ================================================ ======== ======== ===============================
Clock        Source                                           func     shift    Insertion delay at SS, r27
============ ================================================ ======== ======== ===============================
core_clk     half the LPDDR4X-4266 command clock (1,066 MHz)  938 ps   10 ns    298.0 to 346.1 ps
ring_clk     the register ring's clock, asynchronous          10 ns    10 ns    137.2 to 144.9 ps
============ ================================================ ======== ======== ===============================

``core_clk`` is the divided clock itself, and the block's constraints define it at the port. Both clocks must run
while their resets are asserted, because every flop resets synchronously.

The insertion delays are the rising-edge minimum and maximum clock-tree paths of the SS Liberty at a 20 ps input
transition, from the layout of r27. The chip sees one tree at ``core_clk``. Inside the block each lane's clock pin
is taken off the top's tree and driven by a buffer chain of its own, so that the lane's tree (211.7 ps as the top
reads it from the lane's timing view, at most 280 ps by the plan) brings the lane's registers in line with the
top's. In r27 the lanes' clock pins are driven about 207 ps ahead of the mean arrival at the top's registers at SS
(327.3 ps).


Port budgets
------------

Each budget is the external input or output delay, with a minimum of 0, counted from the clock edge as it reaches
the block's registers (their mean arrival). The chip's registers on each interface should therefore see the edge at
the block's insertion delay. Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R``, and every port as loaded with
4 fF.

========================================================== ========= ================== ==================
Ports                                                      Clock     func               shift
========================================================== ========= ================== ==================
``iss_*``, ``pm_pdn_req``                                  core_clk  375 ps             375 ps
``lsu_*``                                                  core_clk  420 ps             420 ps
``ring_in_*``, ``ring_out_*``                              ring_clk  5 ns               5 ns
``refill_in_*``                                            core_clk  515 ps             515 ps
``refill_out_*``                                           core_clk  470 ps             470 ps
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``           core_clk  375 ps             2 ns
``scan_in[8]``, ``scan_out[8]``                            ring_clk  2 ns               2 ns
========================================================== ========= ================== ==================

``core_rst_n`` and ``ring_rst_n`` are asynchronous and need no timing against either clock.


Resets
------

Each reset is sampled by a three-flop synchronizer in its own clock domain, because no flop has an asynchronous
reset. The handshake outputs (``iss_ready``, ``lsu_ld_credit``, ``lsu_link_up``) are cleared from the second stage
and everything else from the third, so a port stops taking transfers one cycle before the logic behind it enters
reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``core_rst_n``
     - 33 ``core_clk`` cycles (31 ns)
     - Clears the sequencer, the sleep controller, the load and store links, error collection, the core side of
       both crossings and the lanes, and drops every queued and in-flight operation. ``lsu_link_up`` falls, so the
       load-store unit flushes its side. After release the lanes clear their register files, and ``iss_ready`` and
       ``lsu_link_up`` rise about 40 cycles later. The ring registers keep their values and are loaded into the
       core side again without a ring write, and until then no unit sleeps. The core's error count is cleared.
   * - ``ring_rst_n``
     - 5 ``ring_clk`` cycles (50 ns)
     - Returns the ring registers to their reset values and loses any packet that arrives while the node is in
       reset. The node then sends the reset values to the sleep controller, so its settings return to reset too.
       The core's error count is kept, and ``ERR_COUNT`` reads 0 for about 10 ring cycles before it shows that
       count again. That first count was captured at most 3 ring cycles before the reset if ``ring_rst_n`` was
       high for at least 3 ring cycles before it, and can be older after a shorter gap between two resets.

Either reset may be asserted alone, before the other, or overlapping it, at any time and in any order of release.
A shorter pulse, a glitch included, is not allowed, because it can leave a crossing between the clocks half done.
At power-up both resets must be applied. The refill pass-through has no reset and moves data through either reset.
The edge-by-edge timing of both resets is given in :doc:`interface`.


Scan
----

The block has full scan with muxed scan flops and nine chains, one clock domain to a chain. Chain ``c`` (0 to 7)
runs from ``scan_in[c]`` through a segment of the top's flops and then through chain ``c mod 4`` of lane
``c div 4`` to ``scan_out[c]``. Chain 8 holds the ring domain's flops. The lengths below are those of the r27
netlists, as the scan shift simulation found them, and will change whenever the chains are stitched again.

=================== ========== ============
Chains              Clock      Flops (r27)
=================== ========== ============
0, 1, 2, 4, 5, 6    core_clk   1,830 each
3                   core_clk   1,828
7                   core_clk   1,821
8                   ring_clk   217
=================== ========== ============

In shift, ``scan_en`` is 1 and both clocks run at 10 ns. The shift constraints hold ``scan_en`` at 1 by case
analysis and the functional ones hold it at 0, so no path from ``scan_en`` is timed for setup. The chip should
therefore change ``scan_en`` only while both clocks are stopped. There is no other test-mode pin. ``scan_en``
selects the scan input of every flop and, through the test enable of each lane's four unit clock gates, keeps every
unit clock running. Resets are synchronous, so the scan multiplexers already isolate them, and the shift
simulation holds both resets low. After a scan test both resets must be applied before functional use, because the
shifted values sit in every flop, the reset synchronizers included.


Sleep controller and power manager
----------------------------------

The sleep controller gates each unit type's clock in every lane. Its settings are ring registers of node ``0x11``
and are written over the ring. Addresses, reset values and the delay until a write is in use are given in
:doc:`interface`.

=================== ===================================================================================
Register            What the chip programs
=================== ===================================================================================
``SLEEP_EN``        the unit types that may sleep. Clearing a bit wakes a sleeping type and keeps it awake
``BREAK_EVEN[u]``   the idle cycles after which putting unit type ``u`` to sleep saves power
``MISS_WEIGHT``     the cycles added to the predicted idle time while ``lsu_ld_miss`` is high
``RAMP[u]``         the cycles from a wake to the first dispatch to unit type ``u``, set for the supply's
                    current step
=================== ===================================================================================

A wake reaches the first issue on the woken unit within 5 + ``RAMP[u]`` ``core_clk`` cycles of the request, and
break-even figures can count on that bound.

``pm_pdn_req[u]`` is high while unit type ``u`` is asleep, from the second cycle of the sleep through the cycle of
the wake request, so a sleep that ends in its first cycle raises no request. The kit has no power switches, so the
rails stay on and the bit only reports that the type's clock is gated. The block expects no answer, and the power manager must not remove
or lower the supply for it.

Release 1.3 is the two-lane block after its leakage recovery, in which many LVT cells take their RVT twins. Its top
keeps +17.8 ps of setup slack inside the block at SS, against +60.1 ps before the recovery (r27). The port budgets
above are unchanged, so the chip's paths to and from the block are timed against the same figures, and its
hand-off set (``make handoff-1.3``) holds the Liberty of the recovered levels.


Power hookup
------------

The supply pins are the top's M9 straps, 1.6 um wide, which run north to south across the block. In r27 there are
43 VDD straps and 44 VSS straps at a 5.4 um pitch for each net, VDD at x = 5.68 + 5.4 n um and VSS at x = 2.98 +
5.4 n um (left edges), each from about y = 1.07 to 117.73 um. The chip connects its grid to these straps. The
abstract obstructs M1 to M9 over the whole outline apart from the pins, so the chip routes nothing over the block.
Under the M9 straps the top has M8 straps in VDD and VSS pairs, which feed the lanes' M7 straps and the top's own
grid. There is one supply and no switch, and every unit's rails stay on while it sleeps.

The specification allows a static IR drop of 2% per rail (12.6 mV at 0.63 V) from the chip's supply to every cell,
with each SRAM at 1.0 mW. The block's shares are 1.4% inside a lane and 0.6% at the top, and the drops of the two
levels add. The chip may therefore add, between its supply and the M9 straps, what is left of 2% above the block's
measured drop on that rail, which is the top's drop plus a lane's. When both levels use their whole shares nothing
is left, so the chip's grid must be planned with the block's measured figures. In r27 sign-off measured 0.487%
(VDD) and 0.557% (VSS) at the recovered top and 1.252% and 1.083% inside a recovered lane, where it counts each
SRAM at its Liberty power, about 5.9 mW, above the specification's 1.0 mW. The block's drop is therefore at most
1.739% on VDD and 1.640% on VSS, and the chip may add at least 0.26% (1.6 mV) on VDD and 0.36% (2.3 mV) on VSS
between its supply and the M9 straps.


Refill pass-through
-------------------

The refill bus (256 data and 32 control bits) enters on the west edge and leaves on the east edge three
``core_clk`` cycles later, through exactly three register stages with no reset and no other logic. Its pins are on
M4 and M6 in the south band. From the south upward they are ``refill_*_data[0]`` to ``[255]`` and then
``refill_*_ctrl[0]`` to ``[31]``, and every output pin on the east edge is at the same height and on the same layer
as its input on the west edge, so a neighbour can abut the block on either side without crossing the bus. The pin
order of the final layout follows.

.. include:: refill_pins.rst


Views
-----

The block is handed over as these views, all built from the final routed database by ``make handoff-1.3``, which
collects them in ``build/handoff_1.3/exu_cluster``, with the lane's own views and Vt report in
``build/handoff_1.3/exu_lane`` for flat timing of the chip.

=============================== ===================================================================================
View                            Contents
=============================== ===================================================================================
``exu_cluster.gds``             the block's layout, with ``exu_lane`` as a child cell placed twice and the kit's
                                cells merged in, every cell defined once. The register-file SRAMs are the kit's
                                empty cells
``exu_cluster.lef``             abstract with the signal pins on M4 to M7, the supply pins on M9 and obstructions on
                                M1 to M9 over the whole outline
``exu_cluster_SS.lib``          timing model at SS, 0.63 V, 100 C, the sign-off corner, with ``_TT`` and ``_FF``
                                beside it
``exu_cluster.v``               netlist of the top with scan stitched, the lanes as cells
``exu_cluster_SS.spef``         parasitics of the routed top at SS, with ``_TT`` and ``_FF`` beside it
``exu_cluster_func.sdc``        the block's constraints for ``func``, and ``_shift`` for scan shift, without the port
                                drivers. Both source the sign-off command's SDC procedures (``sdc.tcl``)
=============================== ===================================================================================

Each timing model was compared with the block's own timing of the same port paths on the final layout, at each
corner (``make check-views``). The largest difference is about 1 ps. The model's setup arcs on ``core_rst_n`` and
``ring_rst_n`` are the exception and must not be used: the block's constraints bound the resets with a maximum
delay that ignores the clock's latency, which a model cannot express, so the model credits the resets with the
clock tree's delay. The resets are asynchronous and need no timing against either clock. The abstract's pins,
obstructions and supply pins were compared with the GDS (``make check-abstract``).

The Vt report by instance class goes with them and shows no SLVT instance in any netlist, stage database or the
GDS of either level.


The load-store unit's obligations
---------------------------------

The credit links work only if the load-store unit follows the same rules as the cluster, mirrored.

1. At its own reset it sets its load credit count to 8 and empties its store buffer, which must hold at least 8
   beats. At 4 lanes both figures are 16. It drives ``lsu_peer_up`` low during reset and raises it when ready.
2. It sends a load beat only while both ``lsu_peer_up`` and ``lsu_link_up`` are high and it holds a credit. It
   drives ``lsu_ld_valid`` and ``lsu_ld_data`` from registers.
3. It returns one store credit (one cycle of ``lsu_st_credit``) for every store beat it frees, only while both
   link-ups are high.
4. It ignores ``lsu_ld_credit`` and ``lsu_st_valid`` while either link-up is low. The cluster can drive either of
   them in the cycle after ``lsu_peer_up`` falls, and ``lsu_st_valid`` in the first cycle of a core reset.
5. When ``lsu_link_up`` falls after it was seen high with ``lsu_peer_up`` high, the load-store unit flushes its side.
   It restores its load credit count to 8 (16 at 4 lanes), drops load beats that it has not sent, discards the
   beats of any store that it has not received completely, and completes its own outstanding operations with an
   error.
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

At 2 lanes each link carries at most one beat every two cycles on average. Within its credits either side may send
beats in consecutive cycles. Loads reach that rate if the load-store unit sends a beat within 4 cycles of receiving a
credit, and stores reach it if the load-store unit returns each store credit within 13 cycles of the beat, as
derived in :doc:`plan`.


Four lanes (release 2.1)
------------------------

Release 2.1 is the same block with four lanes. It is built from the same RTL with ``EXU_LANES=4`` (``LANES`` =
4), so ``exu_cluster`` holds four copies of ``exu_lane`` side by side in R0, lane 0 at the west, on a wider die with
the same 2:1 outline and the same layers. Each lane has 12 SRAMs where a two-lane lane has 24. The ports and their
widths, the clocks and their constraints, the port budgets, the resets, the scan pins and the ring registers are
those of the two-lane block, and the sections above apply unless this one says otherwise. The lane field of
``iss_err_info`` uses all four of its bits.

The figures of the released layouts are collected here, each with the run that made it.

=============================================== ================================================= ==========
Figure                                          Release 2.1                                       Run
=============================================== ================================================= ==========
die of ``exu_cluster``                          281.34 x 140.67 um                                r27
outline of ``exu_lane``                         67.878 x 110.16 um                                r27
``core_clk`` insertion delay at SS              267.9 to 315.9 ps                                 r27
``ring_clk`` insertion delay at SS              135.7 to 143.4 ps                                 r27
the lane's own clock tree at SS                 197.7 ps, against a limit of 253 ps               r27
block power at TT on the workload               98.5 mW, of which 78.4 mW are the four lanes      r27
power of one lane in the top's sign-off         19.6 mW (7.62 mW of cells and 12 SRAMs at 1.0 mW) r22
static IR drop at the top, VDD and VSS          0.504% and 0.535%                                 r27
static IR drop inside a lane, VDD and VSS       1.097% and 1.270%                                 r27
left to the chip of 2%, VDD and VSS             at least 0.40% (2.5 mV) and 0.19% (1.2 mV)        r27
M9 supply straps                                51 VDD and 52 VSS, 1.68 um wide                   r27
scan chains 0 to 6, chain 7, chain 8            2,746, 2,741 and 217 flops                        r27
timing models against the layout                within 0.95 ps (top) and 0.58 ps (lane)           r27
sign-off verdict                                PASS at both levels, release bars                 r27
=============================================== ================================================= ==========

The insertion delays are read from the SS Liberty at a 20 ps clock transition, as at two lanes. They are shorter
than the two-lane ones, and the chip's registers on each interface should see the edge at these delays.

Links
~~~~~

At four lanes a load or store beat is one bank of every lane, so each link can carry one beat a cycle. The
buffers and credits are twice as deep to match, and the link-up after a link reset comes four cycles earlier,
because a load's read-out takes one cycle a beat in place of two. The cycles count from the dispatch of the load
(or the store where one is named) in D and from cycle P, in which the cluster sees ``lsu_peer_up`` low, as in
:doc:`interface` ("Link-down").

================================================== ======================= =======================
Link figure                                        2 lanes                 4 lanes
================================================== ======================= =======================
load credits held by the load-store unit at reset  8                       16
store credits held by the cluster at reset         8                       16
load buffer of the cluster (``LD_BUF_BEATS``)      8 beats                 16 beats
store buffer of the cluster (``ST_BUF_BEATS``)     8 beats                 16 beats
store buffer of the load-store unit, at least      8 beats                 16 beats
beats on each link on average, at most             one every two cycles    one a cycle
last read of a load's beats                        ``D + 12``              ``D + 8``
``lsu_link_up`` high again after a link reset      ``D + 14``              ``D + 10``
the same, from a store dispatched by ``P``         ``D + 16``              ``D + 12``
the same, with no load or store running            ``P + 3``               ``P + 3``
================================================== ======================= =======================

The load-store unit's obligations above hold with these depths. The four-lane links run at one beat a cycle if
the load-store unit sends the beat that a credit buys within 8 cycles of the credit on ``lsu_ld_credit`` and
returns each store credit within 13 cycles of the beat on ``lsu_st_valid``. A load-store unit that answers in the
next cycle, as its registered outputs allow at the earliest, leaves 7 and 12 cycles of margin, and slower answers
only lower the rate. The store bound is the two-lane one, so a load-store unit built for the two-lane block keeps
the four-lane store link full once its buffer holds 16 beats.

A load-store unit or chip testbench that waits for ``lsu_link_up`` in ``D + 14`` will see it four cycles early.
The two-lane testbench expects ``D + 14``, so the derivative runs a copy of it with a patch that computes the
cycle from the lane count (r25). Obligation 6 is unchanged, because the link can rise in ``P + 3`` at either lane
count.

Pins
~~~~

The top has the same 1,050 signal pins as at two lanes, on the same edges and layers (see "Ports by edge"). Only
their places move with the wider die, in the final layout of r27:

- the issue, ring, power-manager and scan pins lie in the middle half of the north edge, with ``core_clk`` and
  ``ring_clk`` at its centre
- on the south edge, word ``l`` (bits ``[32l+31:32l]``) of ``lsu_ld_data`` and ``lsu_st_data`` lies under lane
  ``l``, by the rule of "Ports by edge", and the links' single-bit pins lie near the middle
- the refill pins are spread over the south band on the west and east edges, on M4 and M6, every output at the
  height and on the layer of its input.

The lane's own pins are those of the two-lane lane, on M5 at its north and south edges, and the chip never sees
them. The refill pin order of the four-lane layout follows (``make refill-pins-x4``).

.. include:: refill_pins_x4.rst

Power hookup and scan
~~~~~~~~~~~~~~~~~~~~~

The supply pins are again the top's M9 straps, which run north to south across the block at a 5.4 um pitch for
each net, VDD at x = 5.64 + 5.4 n um and VSS at x = 2.94 + 5.4 n um (left edges). The M8 pairs under them are
2.0 um wide. The top's sign-off counts each lane at its own cells' power from the lane's power run plus its 12
SRAMs at the specification's 1.0 mW, and the chip's grid should be planned with the same count. The drop is
split as at two lanes, 1.4% inside a lane and 0.6% at the top, and the lane's run again counts each SRAM at its
Liberty power (about 5.9 mW), so its figure is an upper bound. The chip may add, between its supply and the M9
straps, what the top's and a lane's drops leave of 2% on each rail. On VSS that is far less than at two lanes.

Scan keeps its nine chains, and chain ``c`` (0 to 7) now runs through a segment of the top's flops and then through
chain ``c mod 2`` of lane ``c div 2``. Each lane has two chains, so a pattern takes about one and a half times the
shift cycles of the two-lane block.

Hand-off set
~~~~~~~~~~~~

``make handoff-2.1`` collects release 2.1's hand-off set in ``build/handoff_2.1``, with a folder for each level.
``exu_cluster`` holds the views listed under "Views", with ``exu_lane`` placed four times in the GDS, the refill
pin table above and the top's Vt report. ``exu_lane`` holds the same views of the four-lane lane (GDS, abstract,
Liberty and SPEF at SS, TT and FF, netlist and the constraints of both modes) and its Vt report, for flat timing of
the chip with the lanes' own netlists. Before it copies anything the target compares both levels' timing models
with their layouts (``make check-views-exu_lane_x4`` and ``check-views-exu_cluster_x4``), runs the Vt report of
both levels, writes the refill pin table and checks both GDS cell trees. Any failed check or missing file stops
it. The models' setup arcs on ``core_rst_n`` and ``ring_rst_n`` must not be used, as at two lanes.
