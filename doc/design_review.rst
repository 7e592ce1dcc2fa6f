Design review
=============

The architecture plan was reviewed against the requirements before design work, and the plan was fixed for every
finding (DR-01 to DR-23). A second reading of the fixed plan found R2-1 to R2-6. When the top's outline became a
limit, the lanes' shape was derived from it again, and a reading of that derivation found R3-1 to R3-7. Release 1.1
changes the power-down request after a failing case found in release 1.0 (E1-1), and the bench written for it found
a case of release 1.0's bench that misses its cycle (E1-2). A reading of the four-lane derivative's plan (release
2.0) against the requirements, the rest of the plan and the RTL found X4-1 to X4-5, and its closure found X4-6 to
X4-10. The table
gives each failing case, its severity, what the design now does, and the test or run that covers it. A test named
``+test=NAME`` is a run of the top-level testbench in ``tb/``, and all of them pass at 2 lanes (``random`` with
seeds 1 to 3). Flow runs are named as in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A long-latency write to ``v1`` lands after a later short-latency write to ``v1``
     - serious
     - Every unit and load writes at ``D + 8 + k``, so writes land in program order. A write to a register with a
       divide pending waits for its write-back
     - ``+test=directed``
   * - DR-02
     - A read in ``w + k + 1`` takes its address at the edge that writes the word and gets the old value
     - serious
     - Write-back data is held one more cycle and bypassed, so a source is readable from ``w``
     - ``+test=directed``, the SRAM model's unit bench
   * - DR-03
     - Carry, borrow and sign wraps make correct results fail their residue check
     - serious
     - Carry, borrow and sign terms in every rule, divider check on magnitudes with the remainder's range and
       sign, constants checked at division by zero and overflow
     - ``+test=directed``, the unit benches
   * - DR-04
     - A sleep hint or the idle counter gates a unit with results still in flight
     - serious
     - Sleep only when drained, with no operation or wake hint at the head and no divide pending. The sequencer
       sees the decision in the same cycle
     - ``+test=sleep``
   * - DR-05
     - The kit's SRAM model does not compile, ORs writes and leaves words unknown
     - serious
     - The project's own model, used by every RTL and netlist simulation
     - the SRAM model's unit bench, ``+test=directed``
   * - DR-06
     - The wake figure counts from an early hint or while the operation waits on other conditions
     - serious
     - Count from the later of the request and the cycle in which every other condition holds. A unit with an
       operation at the head never sleeps
     - ``+test=workload`` (early hint, behind a divide, racing the sleep decision), wake assertion in
       ``exu_cluster``
   * - DR-07
     - Figures defined on internal events cannot be measured by a port-level testbench
     - serious
     - Both figures are computed from port events with the specified offsets. Internal bounds are assertions
     - ``+test=workload``, whose figures sign-off's goals check reads at the top (whole run, r08: 98.7% and 5)
   * - DR-08
     - After a reset of one side, the credit counts of the two sides disagree, overflowing a buffer or hanging
     - serious
     - No credit exchange at reset, both sides reset to the agreed depth and wait for both link-ups
     - ``+test=links``, ``+test=resets`` (each reset alone and together, in each release order)
   * - DR-09
     - A transfer completes in the first reset cycle and is then dropped
     - serious
     - Handshake outputs are cleared from synchronizer stage 2, one cycle before the logic
     - ``+test=resets`` (``iss_valid`` across the start of a reset)
   * - DR-10
     - Two ring writes during a crossing give the core a mix of both or lose one
     - serious
     - Frozen capture register with a pending flag, shadow loaded on the synchronized request, bounded delay
     - ``+test=ring`` (second write in each ring cycle of a crossing, ring and core reset in each cycle of a
       crossing), the ring node's unit bench
   * - DR-11
     - A wall of six SRAMs (100.8 um) leaves too little height for both bands
     - serious
     - One column a bank with its three copies stacked (50.4 um), columns paired around logic channels
     - r01 and r02 (both levels placed with the stacked columns), the floorplan check
       (``make check-floorplan``)
   * - DR-12
     - A store that waits for credits after issue leaves the bank schedule
     - serious
     - A store is dispatched only with buffer room reserved for all its beats
     - ``+test=directed``
   * - DR-13
     - At FF the SRAM clock's advance shrinks while the 50 ps hold stays, so about 700 inputs a lane fail hold
     - minor
     - Two hold buffers budgeted on each SRAM data input (about 1,400 inputs a lane at 2 lanes), useful skew sized
       at FF
     - final lane (r07, r09): sign-off's hold at FF +10.7 ps over every endpoint, SRAM inputs included, with the
       SRAM clocks 0 to 19 ps after the register mean at SS
   * - DR-14
     - Useful skew on a lane input register that also drives an SRAM puts a port register out of its window
     - minor
     - Lane ports are registered by registers that drive only lane logic
     - ``make check-clocks`` on both final levels: the lane's 354 port registers within +14.1 ps of their mean at SS
       and the top's 950 within 13.8 ps (limit 30 ps), and sign-off's clocks check at both levels (r09)
   * - DR-15
     - Fewer than 4 load credits deadlock a 16-element load, and 4 give half rate
     - minor
     - Buffer of two operations (8 beats). At 2 lanes a beat takes two cycles, and 8 credits keep one beat every
       two cycles, the most at 2 lanes, for a peer that answers a credit within 4 cycles
     - ``+test=links`` (a stream of 64 loads, 48.5% of the link, and a limit of 4 credits)
   * - DR-16
     - Short throughput phases read low, and chain rates were not stated
     - minor
     - Phases of at least 100 independent operations. Dependent chains run at full rate because
       ``RAW_DISTANCE`` (4) is not more than ``NB`` (8)
     - ``+test=workload`` (128-operation phases at 98.7%, dependent chains at 97.5%)
   * - DR-17
     - Divider and multiplier results want one write path in the same cycles
     - minor
     - The divider writes from its own result buffer in a cycle in which nothing else is dispatched
     - ``+test=directed``
   * - DR-18
     - A mismatch found in write-back is lost through the bypass, and a poisoned element is stored as clean
     - minor
     - The registered mismatch joins the consumer's poison. Stores check poison and mark ``lsu_st_err``
     - ``+test=faults``
   * - DR-19
     - A stuck comparator returns a wrong min or max with a correct residue
     - minor
     - Every decision comes from the borrow or sign of a residue-checked subtraction
     - ``+test=faults``
   * - DR-20
     - Several lanes and writers fail in one cycle, and the ring sees one event per crossing
     - minor
     - Lane mask, first error, overflow bit, saturating count in ``core_clk``
     - ``+test=faults`` (every lane for four cycles, then the ``ERR_COUNT`` readback)
   * - DR-21
     - Chains stitched by placement mix clock domains, and a reset bypass fails the crossing check
     - minor
     - One domain a chain, no reset bypass, ``scan_en`` free in the flow's constraints
     - ``make scan-sim`` through every chain of both final netlists (the lane's 4, the top's 9 with the ring chain
       on ``ring_clk``), and sign-off's crossings check at both levels (r09)
   * - DR-22
     - Sizes break at 2 lanes
     - minor
     - Every size follows from ``NB = 16 / LANES``. ``LANES`` is now 2
     - r02 (synthesis and placement at 2 lanes), every testbench run above at 2 lanes
   * - DR-23
     - Two operations are still in flight when ``iss_ready`` falls
     - minor
     - ``iss_ready`` falls with room for both
     - ``+test=directed``
   * - R2-1
     - A reset of only the load-store unit leaves partial beats and credits in the cluster, corrupting or hanging
       loads
     - serious
     - On a fall of ``lsu_peer_up`` the cluster discards unclaimed beats, restores its store credits, completes a
       waiting load with poisoned zeros and raises ``lsu_link_up`` again only after the flush. The load-store
       unit's side is specified in the integration notes
     - ``+test=links``
   * - R2-2
     - A flipped bit in one multiply or divide operand passes the check when the other operand's residues are 0
     - serious
     - Multiply, multiply-add, FP multiply and divide re-encode both sources and compare with their stored
       residues
     - ``+test=faults``
   * - R2-3
     - Never-written SRAM words raise errors on their first read
     - serious
     - The register file is cleared after core reset, before ``iss_ready`` rises
     - ``+test=directed``
   * - R2-4
     - Handshake outputs cleared from a synchronizer stage that may still be metastable
     - serious
     - Fixed in the RTL: three-flop core reset synchronizer (``exu_reset_sync``), handshake outputs cleared from
       stage 2, everything else from stage 3
     - ``+test=resets``, sign-off's crossings check (r13)
   * - R2-5
     - The top's IR-drop check sees no current for the lanes and passes falsely
     - serious
     - The top's sign-off configuration gives each ``exu_lane`` its cells' workload power from the lane's own power
       run (10.6 mW in r13) with its 24 SRAMs at 1.0 mW
     - the top's IR-drop check in sign-off, with each lane at 34.6 mW (r13)
   * - R2-6
     - After a wake the woken operation's write slot is taken, breaking the five-cycle bound
     - serious
     - One write-back offset for every unit and loads, divider writes in free cycles, so the slot is always free
     - ``+test=sleep``, ``+test=workload``, wake and single-writer assertions
   * - T-1
     - With a ramp count of 0, a unit woken by a wake hint alone went back to sleep 4 cycles later, because the
       registered sleep prediction still held the long sleep's idle count (found by the testbench, not by review)
     - minor
     - A wake clears the prediction as well as the idle count (15660be)
     - ``+test=sleep``, the hint wake at ramp 0 and the wake by ``SLEEP_EN``
   * - R3-1
     - The outline rounded up to the next row: with 40 um\ :sup:`2` more content the die grows by a row to
       28,484 um\ :sup:`2`, over the specification's 28,400 um\ :sup:`2`
     - serious
     - The die height is taken to the nearest row, so the die stays within half a row (32 um\ :sup:`2`) of the
       exact 62% outline: 237.60 x 118.80 um, 28,227 um\ :sup:`2`, at 62.1%
     - r10, the floorplan check (62% within 1% at the top) and sign-off's goals
   * - R3-2
     - The plan's read path allowed under 60 um of wire, but an operand bit gathers all four logic channels, 43 um
       apart at the farthest, from read pins 35 um above the field's edge: at least 77 um
     - moderate
     - The plan's budget now takes up to 80 um. The read paths meet timing on the routed lane
     - r10, routed lane timing at SS
   * - R3-3
     - A fixed lane insertion limit taken from the first top (370 ps) does not test what it stands for: a slower
       or faster top changes the budget
     - moderate
     - The limit is derived again on this outline (r10), and the top's own clock-tree stage stops if its root
       needs more than one buffer for the lanes, which checks the budget on the layout itself
     - r10, the top's clock-tree stage and ``make check-clocks``
   * - R3-4
     - A 30 ps chain buffer cannot bring a lane within the 10 ps window: a lane 19.7 ps early is 10.3 ps late with
       one buffer
     - moderate
     - Not a fault of the flow, whose last chain buffer takes the size (BUFx2 to BUFx12f) that brings the lane
       nearest the top's mean. The plan now says so. The lanes came within 2 ps of the mean in r10
     - r10, the top's clock-tree report
   * - R3-5
     - The plan gave the lane 21 M7 straps 5.4 um apart, where the grid builds 20 along the SRAM columns, 5.2 to
       6.1 um apart
     - minor
     - Text corrected
     - none needed
   * - R3-6
     - The logic channel was given as 36 placement sites, where 9.72 um is 180 sites
     - minor
     - Text corrected
     - none needed
   * - R3-7
     - The outline's root was given as 118.95 um, where it is 118.93 um
     - minor
     - Text corrected
     - none needed
   * - E1-1
     - A wake request in the cycle after a sleep decision (S+1) wakes the unit at once, but release 1.0 raises
       ``pm_pdn_req[u]`` for that one cycle. A power manager that starts a power-down sequence on the request
       starts one for a sleep that has already ended
     - moderate
     - Release 1.1, an ECO on release 1.0's routed top, raises the request in the second cycle of a sleep (S+2) and
       drops it in the cycle after the wake request as before, so a sleep that ends in S+1 raises none
     - ``+test=sleep`` of release 1.1's bench (requests in S, S+1 and S+2, by operation and by wake hint, every
       unit type), ``make test-eco-bench`` (that bench rejects release 1.0), r16
   * - E1-2
     - The workload run's racing-wake case was meant to meet the sleep decision, but by the bench's own timing its
       seven requests land in S+1 to S+7, never in S
     - minor
     - Release 1.0's bench stays as released. Release 1.1's bench keeps the case and adds the directed one of
       E1-1, which places requests in S, S+1 and S+2 and checks that each lands there
     - ``+test=sleep`` of release 1.1's bench
   * - X4-1
     - At four lanes the load and store buffers keep the two-lane depth of 8 beats: a credit is away for 8 cycles
       plus the peer's turnaround, so loads run at most 8 beats in 9 cycles, and two stores in flight fill the
       store buffer, so a third store and everything behind it waits about four cycles
     - serious
     - The buffers and the store credits are 16 beats deep at four lanes and 8 at two (the two-lane netlists are
       unchanged), and the agreed credit depths are derived cycle by cycle in the interface and integration notes.
       The south band is sized for the added flops ("Floorplan for four lanes")
     - The derivative's link bench (``make links-x4``): loads and stores streaming 256 beats at one beat a cycle in
       264 and 267 cycles with no gap, and a store behind two and three stores with no stall; ``make
       test-links-x4``, in which the same bench rejects the RTL with the two-lane depths (295 and 391 cycles, a
       4-cycle stall). The locked bench's load rate runs as it is (94.1%, r22); its links run passes at four lanes
       with the derivative's patch of its link-up cycle (X4-7)
   * - X4-2
     - The top's shared sign-off settings count each lane at its cells' power plus 24 SRAMs at 1.0 mW, so at four
       lanes, with 12 SRAMs a lane, the top's grid would be sized and checked against about 55% too much lane
       current
     - moderate
     - The four-lane top has its own sign-off settings, in which each lane counts at the four-lane lane's own
       cells' power from its power run (7.6 mW at TT in r22) plus 12 SRAMs at 1.0 mW, 19.6 mW; its M8 and M9 grid
       is sized for four lanes
     - The top's power and IR checks at four lanes with those settings (r22)
   * - X4-3
     - At four lanes a unit's latency plus one equals ``RAW_DISTANCE``, so one stage added to any unit drops every
       dependent chain to about 80% while the unit throughput figure stays near 97%
     - moderate
     - The units keep a latency of 3 at four lanes, and the top's locked limits hold ``chain_throughput_pct`` to at
       least 90
     - ``+test=workload`` at four lanes: chain rate 95.2%, unit throughput 97.5%, wake overhead 5 (r22); the
       unit benches at four lanes (``make unit-x4``, latency 3)
   * - X4-4
     - The lane's 280 ps insertion limit comes from the two-lane top, with lanes 59 um from the clock pins; at four
       lanes the outer lanes are about 105 um away and the top's tree spans a 280 um die
     - serious
     - A trial top with the lanes as boxes and a trial clock tree, before the lane was fixed, gives the four-lane
       lane's limit the same way, 275 ps on the first band split and 253 ps on the final one ("Floorplan for four
       lanes"), which the lane's clock-tree stage and the clock check hold
     - The trial top (``make trial-x4``, r22): registers at 367.7 ps, lane 0's chain 134.7 ps, output ports with
       +107.0 to +289.4 ps at that insertion; the four-lane lane's final insertion 197.7 ps against 275 ps
       (``make check-clocks-exu_lane_x4``, r22). With the top's placement of r23 the trial gives 366.2 and
       126.5 ps, a limit of 281.7 ps, so 275 ps holds (r23). On the bands split anew (X4-9) the trial gives 344.0
       and 132.8 ps, and the limit is 253 ps, against the lane's 197.7 ps (r25)
   * - X4-5
     - The dispatch decision is combinational from the sleep controller's usable bits and the buffers' state into
       one register a lane, now up to 105 um from the middle, and no register can be added, since the wake overhead
       is at its bound of 5
     - serious
     - The trial placement with the lanes as boxes was read before the outline was fixed. The decision's inputs from
       the load-store unit start by the sequencer's head in the top's placement; its last gating is not copied,
       since every lane met the decision with more than 70 ps to spare; no stage is added
     - The trial top's worst paths after its tree (r22): dispatch into lanes 0 to 3 at +72.4, +105.0, +102.0 and
       +83.6 ps; the final top meets setup at SS with +101.3 ps (r22). With the top's placement of r23: +117.9 to
       +135.5 ps in the trial, and the final top meets setup at SS with +109.6 ps (r23)
   * - X4-6
     - The four-lane content table gives the lane's cells and the top's cells the same area, 3,816.7 um\ :sup:`2`,
       from two different sources, which suggests a figure read twice, and it labels the lane's figure as counting
       scan flops
     - moderate
     - Each figure was read from its own report. The lane's is its synthesis report's 4,805.621 um\ :sup:`2` less
       988.956 of SRAM, over 28,375 cells, and equals the floorplan script's sum; the top's is the trial synthesis's
       3,816.709 um\ :sup:`2` over 22,958 cells. They agree to 0.04 um\ :sup:`2` by chance. Neither counts the
       scan swap, which comes after the floorplan, so the label is corrected; the outline and the die,
       39,576.1 um\ :sup:`2`, stand, within the locked 39,800
     - r25: the two reports and the floorplan record side by side; the lock check with the area goal
   * - X4-7
     - The locked bench's links run expects ``lsu_link_up`` in D+14 and the read-out to end in D+12 after a link
       reset, the two-lane cycles; the interface gives D+10 at four lanes, since a load is read one bank a cycle and
       a lane has 16 / ``LANES`` banks
     - serious
     - The RTL is unchanged. A patch of the derivative's own (``tb_x4/release_2.0_bench.patch``) computes the
       read-out's end as D+4+16/``LANES`` and the link-up two cycles later, in a copy of release 1.1's bench that
       the derivative simulates; release 1.1's bench and tb/ stay as they are
     - ``make test-bench-x4``: the patched bench passes at two lanes on release 1.1's RTL and rejects a four-lane
       link a cycle early and a cycle late; sign-off's bench and gate simulation at four lanes pass all ten runs
       (r25)
   * - X4-8
     - Over the nine runs that passed at four lanes, sign-off's mutants left 1 of 30 and 2 of 20 control mutants
       alive in the lane and 2 of 30 and 4 of 20 at the top, where the two-lane top left one
     - moderate
     - Over all ten runs the lane leaves two and the top four. The link bench kills the three that change a port (a
       store slice written in every cycle, a store entry's error flag rewritten, lane 2's constant check left at
       its start value); the other three cannot show at a port under legal inputs, as r15 found at two lanes
     - ``make test-mutants-x4`` and ``make compare-mutants-x4`` (30 of 30 port traces identical, r24)
   * - X4-9
     - With every cell held in its band the north band held 45% of its rows and the south band 85%, where the
       plan sizes each band at about 73%
     - moderate
     - The bands are split anew from that content, 8.91 and 19.44 um, which keeps the lanes' edges in the lower
       part of a global-route cell and the lane's outline as it was: the south band holds 74%, the north band 56%
     - The trial top for the lane's limit, placement met at SS and global routing without overflow; the final top
       and its sign-off run (r25)
   * - X4-10
     - The top dropped 4.16 mV on VSS at lane 3 against its 4.2 mV share (0.594% against 0.6%)
     - moderate
     - The lane's current enters at the middle row of its M7 straps, 0.575 um from the M8 pair's VSS strap, which
       took 2.2 mV, and a lane has five VSS straps to six VDD. The pair sits 0.13 um towards VSS
     - Sign-off's IR check on the final top: 0.504% on VDD, 0.535% on VSS, both at most 0.57% (r25)
