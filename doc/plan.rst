Creedite-EXU specification
==========================

Creedite-EXU is the vector execution cluster of the zone-controller processor. It takes decoded RV32 vector
operations from the core's in-order front end, one a cycle, and runs them over two identical 32-bit lanes. Each
lane holds its slice of the 32-entry, 512-bit vector register file and one ALU, one multiplier with an iterative
divider, one FP32 adder and one FP32 multiplier. Every stored element carries a residue check (moduli 63 and 127),
every unit predicts the residue of its result, and write-back compares the two, so datapath errors are detected
without a lockstep copy. The block is closed on ASAP7 with RVT and LVT cells only, at 938 ps (1,066 MHz) at SS,
0.63 V, 100 C.

Ports, encodings and ring registers are given in :doc:`interface`. The residue rule of every operation is given in
:doc:`units_integer` and :doc:`units_fp`.


Structure
---------

=============== ============== ===============================================================================
Level           Module         Contents
=============== ============== ===============================================================================
top             exu_cluster    sequencer and issue queue, sleep controller, ring node and configuration
                               crossing, load and store links, error collection, refill pass-through,
                               ``LANES`` lane instances
partition       exu_lane       24 register-file SRAMs, operand collection, ALU, multiplier and divider,
                               FP adder, FP multiplier, write-back and checks
=============== ============== ===============================================================================

``LANES`` is 2 (``exu_pkg::LANES``). Every size follows from ``NB = 16 / LANES = 8``, the number of elements of
one register held by a lane. Element ``e`` lives in lane ``e mod LANES`` and bank ``e div LANES``, so element 9 is
in lane 1, bank 4.

========================================= ============= =============
Size                                      2 lanes       4 lanes
========================================= ============= =============
banks per lane (``NB``)                   8             4
SRAMs per lane (3 copies a bank)          24, 48 in all 12, 48 in all
bank select in front of an operand        8:1           4:1
cycles a unit is held by one operation    8             4
cycles a load or store beat takes         2             1
scan chains per lane (``LANE_CHAINS``)    4             2
========================================= ============= =============

The lanes never exchange data. All operations are element-wise, and compares write 0 or 1 into each element.

Lane count
~~~~~~~~~~

The architecture planned 4 lanes and accepts 2 to 4. Only 2 and 4 split 16 elements evenly over identical lanes.
The first synthesis at 4 lanes (r01) gave a lane of 29,243 cells, because the residue checks cost more than the
architecture's estimate of 19,000, and a top of 15,025 cells with the lanes as empty boxes. Four lanes would have
held about 132,000 cells, far above the planned 84,000. At 2 lanes (r02) the lane has 35,300 cells and the top
14,103, which is 84,700 in all. We therefore build 2 lanes. The price is that a 16-element operation holds its
unit for 8 cycles instead of 4.

The four-lane derivative (releases 2.0 and 2.1) is the same block built at 4 lanes for a larger zone controller,
with the define ``EXU_LANES=4``. Its sizes are the second column of the table above, and its load and store links
are derived in `Load and store links`_.


Pipeline
--------

The sequencer dispatches an operation in cycle D. The command reaches every lane through one register at the top
and the lane's own input register, and the lane reads bank ``k`` of its sources in cycle ``t + k``, where
``t = D + 4`` is called issue. Every unit, the load path and the divider's write-back put bank ``k`` into that
bank's write-back register in ``w + k``, where ``w = D + 8``. The offsets are the constants in ``exu_pkg``.

=============== =============================== ============================================================
Cycle           Place                           Work
=============== =============================== ============================================================
D               sequencer head                  dispatch decision, command to the top's lane registers
D+1             top lane register               command on the lane's ``seq_*`` ports
D+2             lane input register             read decode (``OFS_LANE_IN``)
D+3             SRAM address register, bank 0   address and read enable on the macro pins
t = D+4         SRAM, bank 0                    read, bypass and bank select, operand register loads at the
                                                end of the cycle (``OFS_ISSUE``)
t+k+1           operand register                unit inputs
t+k+2           unit stage 1
t+k+3           unit stage 2                    unit outputs, write-back source select
w+k = D+8+k     write-back register             residue check, all three copies written at the end of the
                                                cycle (``OFS_WB``)
w+k+1           held copy                       bypass source, lane ``err_*`` outputs (``OFS_ERR_LANE_OUT``)
w+k+2           SRAM                            the read returns the new word
=============== =============================== ============================================================

Every unit has exactly three register boundaries from the operand register to the write-back register
(``LAT_UNIT``). The ALU needs only one and is padded to the same depth, so that every operation writes bank ``k``
at ``D + 8 + k``. The sequencer dispatches at most one command a cycle, so two dispatched commands never want the
same bank in the same write-back cycle. No write-slot table is needed, and a woken unit never finds its slot taken
(R2-6). The lane checks with an assertion that each bank has at most one writer a cycle.

Loads follow the same slots. The top's lane register holds load element ``k`` in ``D + 6 + k``, the lane's input
register in ``D + 7 + k`` (``OFS_LD_LANE_IN``) and the write-back register in ``D + 8 + k``. Stores read ``vs3``
from copy 2 in ``t + k``, check the element in ``t + k + 1`` and hold it in the lane's ``st_data`` and ``st_err``
registers in ``D + 6 + k`` (``OFS_ST_LANE_OUT``).

Read after write
~~~~~~~~~~~~~~~~

A result is readable from its write-back cycle on. In ``w + k`` it comes from the write-back register, in
``w + k + 1`` from the held copy, and from ``w + k + 2`` from the SRAM. The held copy is needed because a read
whose address is taken at the edge that writes the word returns the old word. A consumer may therefore issue in
the producer's write-back cycle, which puts dispatches at least ``RAW_DISTANCE = OFS_WB - OFS_ISSUE = 4`` cycles
apart.

For example, ``vadd v1`` dispatched in cycle 10 writes bank 0 in 18. A ``vmul v2, v1, v3`` can dispatch in 14,
issue in 18 and take bank 0 of ``v1`` from the write-back register, bank 1 in 19 from the write-back register
again (the add writes bank 1 in 19), and so on.

A unit is held for ``NB`` cycles by every operation, whatever its vector length. A dependent chain therefore runs
at one operation every ``max(NB, RAW_DISTANCE) = 8`` cycles, which is the unit's full rate. A unit could grow by
four stages before chains slow down.

Throughput
~~~~~~~~~~

The workload's throughput figure counts from the first acceptance to the rise of ``iss_idle``. An operation
accepted in cycle A is dispatched in A+2 at the earliest, independent operations on one unit type dispatch every 8
cycles, and ``iss_idle`` rises 19 cycles after the last dispatch. A phase of ``n`` 16-element operations thus takes
about ``2 + 8 (n - 1) + 19`` cycles for ``16 n`` elements on 2 lanes. For the 128 operations of a workload phase
that is 2,048 elements in 1,037 cycles, or 98.7%, and for a chain of 64 dependent operations 97.5%.
``+test=workload`` measured 98.7% and 97.5%.


Dispatch
--------

Operations enter through the port register into an eight-entry queue, whose front is a decoded head register.
The head is dispatched in order, in a cycle D in which all of these hold:

- the head register holds an operation
- no source that it reads had a write dispatched in D-3 to D-1, and none has a divide pending. The sources are
  ``vs2`` of every arithmetic operation, ``vs1`` unless the scalar form is used, and ``vs3`` for multiply-add and
  stores. For a divide the producer is its write-back command
- its ``vd`` is not the destination of a pending divide
- its resource had no dispatch in D-7 to D-1 (``NB`` cycles). The resources are the ALU, the multiplier (multiply
  and divide), the FP adder, the FP multiplier, the load path and the store path
- its unit type is awake and its ramp is over (see `Sleep controller`_)
- a load has all its ``ceil(vl / 4)`` beats present, counting a beat in the port register, unless it is marked
  lost, in which case it dispatches without beats
- a store finds the reserved beats plus its own at most ``ST_BUF_BEATS`` (8, or 16 at 4 lanes), and the link is
  not being flushed
- a divide finds no divide outstanding and at least ``DIV_REISSUE_GAP`` (``NB + 4``, 12 at 2 lanes and 8 at 4)
  cycles since the last divide write-back command.

Because every write lands in program order at the same offset, a write after write needs no rule other than the
divide's. Hints and operations with a reserved unit or function code dispatch in the cycle they reach the head
without a unit and send nothing to the lanes, but their sleep and wake bits still act. An operation with
``vl = 0`` writes nothing and still holds its unit for ``NB`` cycles.

The issue port's ``iss_ready`` is a register. It is high while the port register, the head and the queue together
hold at most 6 operations, because two more can arrive after the decision (the one in the port register and the
one on the port). The exact port rules of ``iss_ready`` and ``iss_idle`` are given in :doc:`interface`.

Divider
~~~~~~~

A divide (``CMD_DIV``) is dispatched like any other operation. It reads both sources in ``t + k`` into the
divider's operand buffer and writes nothing at ``w``. The divider then divides the lane's 8 elements one after
another, ``DIV_ELEM_CYCLES = 34`` cycles each, into its own result buffer. At least
``DIV_WB_MIN = NB * 34 + 4 = 276`` cycles after the divide, the sequencer sends a divide write-back command
(``CMD_DIVWB``) with the same destination and element mask, in the first cycle in which the head does not dispatch.
That command writes from the result buffer at ``D + 8 + k`` like any unit, and the slot is free because nothing
else was dispatched in its cycle. If the head waits on the divide result it cannot dispatch, so the write-back
always finds a free cycle. Readers of the destination wait 4 cycles after the write-back command, as after any
producer. The lane asserts that the divider is idle when its write-back starts.


Units
-----

=================== ============================================= ===================================
Unit                Operations                                    Residue rules
=================== ============================================= ===================================
ALU                 add, sub, and, or, xor, sll, srl, sra, min,    :doc:`units_integer`
                    max, minu, maxu, slt, sltu
multiplier          mul, mulh, mulhu, mulhsu, macc                 :doc:`units_integer`
divider             div, divu, rem, remu                           :doc:`units_integer`
FP adder            fadd, fsub, fmin, fmax, feq, flt, fle          :doc:`units_fp`
FP multiplier       fmul                                           :doc:`units_fp`
=================== ============================================= ===================================

Every pipelined unit takes one element a cycle in bank order and gives its result two internal stages later, with
the predicted residue and a fault flag. The flag is set when an operand's re-encoded residue differs from its
stored residue or an internal decision check fails, and write-back treats it as a mismatch. The unit types share
one clock gate each. The divider sits behind the multiplier's gate and operand port.

The code follows "Arithmetic Logic Units with High Error Detection Rates to Counteract Fault Attacks", sections II
and III. A residue is that of the 32-bit word read as an unsigned number, and both moduli are carried. Neither
modulus divides ``2^32 - 1`` (``2^32`` is 4 modulo 63 and 16 modulo 127), so every arithmetic rule carries the
wrap term. An add subtracts carry-out times ``r(2^32)``, and a subtract adds borrow times ``r(2^32)``. Logic
operations and shifts use an auxiliary encoder and also check one operand. Min, max and compares take their
decision from the borrow or sign of a residue-checked subtraction, so a faulty decision shows as a mismatch.
Multiply, multiply-add, FP multiply and divide re-encode both sources, because with one operand's residues at 0
the product's residue is 0 whatever the other operand holds (R2-2). Division by zero and overflow give the RISC-V
constants, checked as constants.


Register file and bypass
------------------------

Each lane holds 8 banks of three copies of ``fakeregfile_32x46`` (one read port, one write port, 32 words of 46
bits) behind the wrapper ``exu_rf_sram``. Bank ``k`` holds element ``k * LANES + lane`` of all 32 registers, and
the address is the register number.

====== ======================================================================================
Copy   Read for
====== ======================================================================================
0      operand a (``vs2``) of every unit and the divider
1      operand b (``vs1``), unless the scalar form replaces it
2      operand c (``vs3``): the multiply-add addend and store data
====== ======================================================================================

All three copies of a bank are written together from the bank's write-back register, so every bank has one writer
and three readers. Two operations issued in different cycles never read one bank in the same cycle, because each
reads bank ``k`` in its own ``t + k``.

========= =========== ==================================================
Bits      Field       Meaning
========= =========== ==================================================
[31:0]    data        the element
[37:32]   r63         residue modulo 63
[44:38]   r127        residue modulo 127
[45]      poison      the element was computed from bad data
========= =========== ==================================================

The read timing is fixed. The address register drives the macro in ``t + k - 1``, the macro takes the address at
the edge that starts ``t + k``, and the read data passes only the bypass multiplexer and the 8:1 bank select
before the operand register loads at the end of ``t + k``. The bypass selects are registered in ``t + k - 1`` from
the next write-back's address, so nothing but the multiplexer follows the macro. An assertion in ``exu_lane``
checks in every simulation that the address presented before ``t + k`` is the command's register, and that the
operand register holds that bank's SRAM word, or the write-back or held copy where one matches.

Write-back encodes the result, compares it with the predicted residue, and writes data, predicted residue and
poison. Poison is set when a source was poisoned or the check failed. A mismatch found in ``w`` is not yet in the
word that the bypass forwards in ``w``, so the registered mismatch is joined to the consumer's poison in ``w + 1``
(DR-18). After core reset each lane writes zero to all 32 words of every SRAM before the first command (R2-3).


Errors
------

A lane reports a mismatch of write-back cycle ``w + k`` on its ``err_*`` outputs in ``w + k + 1``, with the lowest
failing bank's source, register and bank, and ``err_multi`` when more than one bank failed. The top registers the
lane outputs and combines them with store check failures and poisoned load completions into ``iss_err_valid`` and
``iss_err_info`` one cycle later. The lowest failing lane names the error, then the store, then the load. The
overflow bit is set when more than one error event fell in that cycle. A write-back mismatch reaches
``iss_err_valid`` in ``D + 11 + k``, a store failure in ``D + 8 + k`` and a poisoned load completion in ``D + 6``.
Store failures are reported as one event per captured bank, so a 16-element store can raise up to 8 events. A
saturating 16-bit count of ``iss_err_valid`` cycles is kept in ``core_clk`` and read over the ring as
``ERR_COUNT``.


Sleep controller
----------------

Each lane has one clock gate (``exu_clock_gate``, an ICG with ``scan_en`` as its test enable) at the root of each
unit type's tree: ALU, multiplier and divider, FP adder, FP multiplier. The register file, operand collection, tag
pipeline and write-back run on the ungated clock. The rails stay on, because the kit has no power switches, and
``pm_pdn_req[u]`` tells the chip's power manager that unit type ``u`` is asleep (from its second cycle of sleep
since release 1.1, see the wake path below).

For each unit type the controller keeps an idle counter (cycles since the last dispatch to it, saturating at
4095) and predicts the idle time as that count, plus ``MISS_WEIGHT`` while ``lsu_ld_miss`` is high. A wake of the
type restarts its idle counter at 0, as a dispatch does, so a unit woken by a hint alone stays awake for at least its
break-even count. A sleep hint for the type sets the prediction to the break-even count until the next dispatch to
the type or the next wake. A wake hint for an awake type restarts its idle counter and drops a sleep hint in effect.
Both hints act on sleep decisions from the second cycle after the operation carrying them is dispatched. A unit
type goes to sleep in a cycle in which all of these hold:

- sleep is enabled for it (``SLEEP_EN``) and the core has loaded the configuration since its reset
- the prediction (registered one cycle earlier) is at least ``BREAK_EVEN[u]``
- it is drained: nothing dispatched to it in the last ``OFS_WB + NB = 16`` cycles, and for the multiplier no
  divide pending
- the head of the queue holds no operation for it and no wake hint for it
- it is awake and not ramping, and was not woken in the cycle before.

The sequencer sees the decision in the same cycle. Since the head holds nothing for the unit, nothing can be
dispatched to it in that cycle. The drain count leaves 4 cycles of margin. The final bank of an operation
dispatched in D leaves the unit at the end of D+14, and the gate passes its last edge at the end of S+1, where S is
at least D+17.

A wake request is an operation for a sleeping type in the head register, a wake hint for it in the head register,
or sleep being disabled for it. A wake request blocks a sleep decision in the same cycle, and a unit with an
operation waiting at the head is never put to sleep.

Wake path
~~~~~~~~~

Let W be the cycle in which the wake request is first seen, for an operation that meets every other dispatch
condition by then.

=============== =========================================================================================
Cycle           Event
=============== =========================================================================================
W               the asleep state clears at the end of the cycle, the clock enable for the type rises at
                the controller output
W+1             top's ``cg_en`` register high, ``pm_pdn_req[u]`` low, ramp counter loaded with ``RAMP[u]``
W+2             lane's ``cg_en`` register high, the gate passes every edge from the end of W+2
D = W+1+RAMP    first cycle in which the unit may be dispatched to
D+4             first issue on the woken unit, W + 5 + RAMP
D+5             the unit's first register loads at the end of this cycle
=============== =========================================================================================

If the operation meets its other conditions only in a later cycle W1, then D is at most ``max(W+1+RAMP, W1)``,
which keeps issue within ``W1 + 5 + RAMP``. The bound of 5 + ``RAMP`` is met with no slack, and the unit's clock
runs at least three cycles before its first register loads, even with a ramp of 0. The ramp count is programmed
for the supply's current step and does not affect correctness. An assertion in ``exu_cluster`` checks the bound
in every simulation.

When a type goes to sleep in cycle S, the last edge that the lane's gate passes is the one that ends S+1. A wake
request in S+1 opens it again, so the unit misses one clock edge and the bound still holds from S+1.

In release 1.0, ``pm_pdn_req[u]`` rises in S+1, so a wake request in S+1 gives a request that is high for that one
cycle. A power manager that starts a power-down sequence on the request would then start one for a sleep that has
already ended. Since release 1.1 the request rises in S+2, the second cycle of the sleep, and a sleep that ends
with a wake request in S+1 raises none. In every release the request falls in W+1, the cycle after the wake
request, and sleep, wake, clock gating and the wake bound are the same.


Ring node
---------

The ring node sits in the ``ring_clk`` domain and holds the sleep controller's settings. Packets are one 32-bit
word.

========= ========= ==========================================================================
Bits      Field     Meaning
========= ========= ==========================================================================
[31:30]   kind      0 write, 1 read, 2 read response, 3 write acknowledge
[29:24]   node      destination node, this cluster is ``0x11``
[23:16]   address   register address
[15:0]    data      value written, or value returned
========= ========= ==========================================================================

Every packet leaves ``ring_out`` one ``ring_clk`` cycle after it arrived on ``ring_in``. A write or read with node
``0x11`` is answered in place: the packet leaves as a write acknowledge carrying the register's value after the
write, or as a read response carrying its value. Unknown addresses read 0 and ignore writes, and are still
answered. All other packets are forwarded unchanged.

Every input of the block, apart from the static ``scan_en``, is registered before any logic, with the ring inputs
as the one exception. They are registered by the node's output register and its register-image flops, with the
packet decode in front of them, because a separate input register would make forwarding take two ring cycles
instead of one. The logic in front of those flops is an address compare and a 16-bit multiplexer, well inside the
5 ns input budget.

.. ring-registers-start

=========== ============== ========== ======= =================================================================
Address     Name           Access     Reset   Meaning
=========== ============== ========== ======= =================================================================
0x00        ID             RO         0x0E12  identifies the cluster and its release: 0x0E12 since release 1.1, 0x0E11 in
                                               release 1.0
0x01        SLEEP_EN       RW [3:0]   0xF     bit ``u`` allows unit type ``u`` to sleep
0x02        MISS_WEIGHT    RW [7:0]   16      added to the predicted idle time while ``lsu_ld_miss`` is high
0x04-0x07   BREAK_EVEN[u]  RW [11:0]  64      break-even idle cycles of unit type ``u``
0x08-0x0B   RAMP[u]        RW [3:0]   2       cycles from a wake to the first dispatch to unit type ``u``
0x0C        ERR_COUNT      RO, write  0       saturating count of ``iss_err_valid`` cycles, any write clears it
                           clears
=========== ============== ========== ======= =================================================================

Unit types are 0 ALU, 1 multiplier and divider, 2 FP adder, 3 FP multiplier. Bits above a field's width are
ignored on writes and read as 0.

.. ring-registers-end

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring side keeps the register image. A write updates it at once and sets a pending flag. When the handshake is
idle (request low and the synchronized acknowledge low) and a write is pending, or the core side has not loaded
since its reset, the whole image is copied into a capture register and the request rises. The core side
synchronizes the request with two flops, loads its shadow register in the first cycle it sees the request high,
and raises the acknowledge by following the synchronized request. The ring side drops the request on the
synchronized acknowledge, and the core side drops the acknowledge when it sees the request low. The capture
register does not change while a crossing is in progress, so the core always loads a whole image, and a write
during a crossing only sets pending and is sent by the next crossing with every later write. The sleep controller
registers the shadow once more before use.

The delay from a write to its use is bounded, counted from the ring edge that samples the write, once the core
side has loaded since its own reset. In the worst case a crossing started at that same edge, and the new image
can only be captured after that crossing's acknowledge has risen and fallen again.

=========================================== ========================= =============================
Step                                        No crossing in flight     Crossing in flight (worst)
=========================================== ========================= =============================
shadow register loaded                      1 ring + 4 core cycles    6 ring + 4 core cycles
sleep controller uses the new value         1 ring + 5 core (14.7 ns) 6 ring + 5 core (64.7 ns)
=========================================== ========================= =============================

Error count
~~~~~~~~~~~

The error count crosses the other way on a second handshake of the same kind. The core side captures its count
whenever that handshake is idle, so the count is sent continuously, one round about every 6 ring cycles, and an
error shows in ``ERR_COUNT`` within 12 ring cycles of the ``iss_err_valid`` cycle that counted it.

A write to ``ERR_COUNT`` sets the ring's copy to 0 at once and sets a clear request, which makes the next image
carry a one-shot clear bit and flip a one-bit clear epoch. The core clears its count when it loads that image,
and an error in that same cycle is counted after the clear. The core returns the epoch with every count, and the
ring side drops counts captured before the clear was applied, so a read after the clear never shows the old count
again.

Resets affect the count as follows:

- a ring reset does not clear the core's count. ``ERR_COUNT`` reads 0 right after it and shows the core's count
  again about 10 ring cycles later. A clear written but not yet sent when the ring reset arrives is dropped. The
  first count shown was captured at most 3 ring cycles before the reset if ``ring_rst_n`` was high for at least 3
  ring cycles before it, and can be older after a shorter gap between two resets
- a core reset clears the core's count. ``ERR_COUNT`` reads 0 from the time the ring side sees the core reset
  until the core side has loaded the configuration again.


Load and store links
--------------------

The load-store unit sends 128-bit load beats, four elements each, one per credit. It starts with
``LD_BUF_BEATS = 8`` credits and gets one back for every ``lsu_ld_credit`` cycle. The cluster starts with
``ST_CREDITS = 8`` store credits, spends one per store beat and gets one back for every ``lsu_st_credit`` cycle.
Credits are never exchanged at reset. Each side resets its count to the agreed depth and sends nothing until both
``lsu_link_up`` and ``lsu_peer_up`` are high, so either side can be reset alone (DR-08).

At 2 lanes a beat holds two banks of each lane, so a lane takes a beat's elements over two cycles. The load and
store paths are each held 8 cycles by a 16-element operation of 4 beats, so at 2 lanes either link carries at most
one beat every two cycles on average. Within its credits either side may send beats in consecutive cycles.

At 4 lanes a beat holds one bank of each lane, and a lane takes its element of the beat in one cycle. A 16-element
operation holds the load or store path for 4 cycles, so both links must carry one beat every cycle. The buffers are
twice as deep to match, and the cluster holds twice the store credits. ``LD_BUF_BEATS``, ``ST_BUF_BEATS`` and
``ST_CREDITS`` are 16 at 4 lanes, as derived below.

Load credit loop
~~~~~~~~~~~~~~~~

A load is dispatched when all its ``ceil(vl / 4)`` beats are present, counting a beat still in the port register.
An accepted beat is written into the buffer one cycle after the port register, with write enables that each
lane's slice of the buffer registers for itself. After dispatch the beats are read out one bank a cycle, and each beat's credit
is due two cycles before its last read. For a 16-element load:

=============== =====================================================================================
Cycle           Event
=============== =====================================================================================
s + j           beat ``j`` on ``lsu_ld_valid``, from the peer's output register
s + j + 1       beat ``j`` in the port register, counted by the dispatch check
s + j + 2       beat ``j`` written into the buffer at the end of the cycle
D = s + 4       last beat counted, the load is dispatched
D + 4 + 2b      credit of beat ``b`` due
D + 5 + 2b      ``lsu_ld_credit`` high on the port, first bank of beat ``b`` read from the buffer
D + 6 + 2b      second bank of beat ``b`` read, the last read of its buffer entry
D + 5 + 2b + P  the peer sends a new beat with that credit
=============== =====================================================================================

P is the peer's own delay from a credit on its input to a beat on its output, at least 1 with a registered output.
The new beat is written no earlier than the end of D + 8 + 2b, after the old beat's last read. In a stream, loads
are dispatched every 8 cycles and the buffer holds two loads, so a load runs on the credits of the load two ahead
of it. The load dispatched in D returns its last credit on the port in D + 11, the beat bought with it is counted
in D + 12 + P, and the load that needs it is due in D + 16. The 8 credits therefore keep loads at one beat every
two cycles as long as P is at most 4. ``+test=links`` measured a load stream at 48.5% of the link, where one beat
a cycle is 100%. Fewer than 4 credits would deadlock a 16-element load, and with exactly 4 only one load is in the
buffer at a time (DR-15).

At 4 lanes beat ``b`` of a load is bank ``b`` of every lane and is read once. The arrival side is unchanged, and
the credits and reads follow one beat a cycle:

=============== =====================================================================================
Cycle           Event at 4 lanes
=============== =====================================================================================
s + j           beat ``j`` on ``lsu_ld_valid``, from the peer's output register
s + j + 1       beat ``j`` in the port register, counted by the dispatch check
s + j + 2       beat ``j`` written into the buffer at the end of the cycle
D = s + 4       last beat counted, the load is dispatched
D + 3 + b       credit of beat ``b`` due
D + 4 + b       ``lsu_ld_credit`` high on the port
D + 5 + b       beat ``b`` read from the buffer, its only read
D + 4 + b + P   the peer sends a new beat with that credit
=============== =====================================================================================

A credit leaves the peer with beat ``b`` in ``s + b`` and is back on the port 8 cycles later, in
``D + 4 + b = s + 8 + b``. The peer spends it again P cycles after that, so the round trip is 8 + P cycles. The
figures here assume P = 1, a peer that sends in the cycle after the credit, which is the earliest that
:doc:`interface` allows. The round trip is then 9 cycles. One beat a cycle needs a credit, and a buffer entry
behind it, for every cycle of the round trip, so at least 9. The buffer's write and read pointers wrap, so its
depth must be a power of two, and we take 16. The new beat is written no earlier than the end of
``D + 6 + b + P``, after the old beat's read.

In a stream, loads are dispatched every 4 cycles and the buffer holds four loads, so a load runs on the credits of
the load four ahead of it. The load dispatched in D returns its last credit on the port in D + 7, the beat bought
with it is counted in D + 8 + P, and the load that needs it is due in D + 16. The 16 credits therefore keep loads
at one beat a cycle as long as P is at most 8. With the two-lane depth of 8, the same loop would carry 8 beats in
9 cycles (89%) at P = 1. ``+test=links`` at 4 lanes measured its load stream at 94.1% of the link, which is 256
beats in 272 cycles, against 528 cycles (48.5%) at 2 lanes. Both lose the same 16 cycles to filling and draining
the pipeline, so between those the four-lane stream runs at one beat a cycle.

Store buffer
~~~~~~~~~~~~

A store is dispatched only with room reserved in the 8-beat store buffer for all its beats, so its reads never
wait (DR-12). Lane ``l`` holds element ``k`` of the store in ``D + 6 + k``, the top registers it in ``D + 7 + k``,
checks it, sets elements at or above ``vl`` to 0 and assembles the beat. A completed beat ``b`` is written into the
buffer at the end of ``D + 8 + 2b``, and leaves in the next cycle that has a credit, no earlier than
``D + 10 + 2b`` on ``lsu_st_valid``. Its room is released when it moves to the output register. A credit on the
port in cycle C is counted at the end of C+1, and the beat that it allows is on the port in C+3. Stores dispatched
every 8 cycles reserve at most 8 beats, so the buffer never holds a store back. The 8 credits keep one beat every
two cycles going while the peer returns each credit within 13 cycles of the beat.

At 4 lanes beat ``b`` of a store is bank ``b`` of every lane, so it is complete in the top's registers in
``D + 7 + b`` and needs no assembly. From dispatch to the credit and the next beat:

=============== =====================================================================================
Cycle           Event at 4 lanes
=============== =====================================================================================
D               store dispatched, room for all its beats reserved at the end of the cycle
D + 7 + b       bank ``b`` in the top's registers, checked, beat ``b`` written into the buffer at the end of
                the cycle
D + 8 + b       beat ``b`` moves to the output register, its room is released and a credit is spent
V = D + 9 + b   beat ``b`` on ``lsu_st_valid``
V + Q           the peer returns the credit on ``lsu_st_credit``
V + Q + 1       the credit is counted at the end of the cycle
V + Q + 2       a waiting beat moves to the output register on that credit
V + Q + 3       that beat on ``lsu_st_valid``
=============== =====================================================================================

Q is the peer's delay from a beat on its input to the credit on its output, at least 1 with a registered output. A
store credit is away for Q + 3 cycles at any lane count, 4 cycles for a peer with Q = 1. At one beat a cycle the
16 store credits keep the link busy while Q is at most 13. That is the two-lane bound again, where 8 credits cover
the same 16 cycles at one beat every two, so a peer built for the two-lane block also keeps the four-lane link
full. The credits stand for places in the peer's store buffer, which must hold 16 beats at 4 lanes.

The store buffer's depth follows from the reservation. A store's room is held from the end of its dispatch cycle
until each of its beats leaves in ``D + 8 + b``. Stores at one beat a cycle are dispatched every 4 cycles, so a
store at the head finds the two stores before it still holding all 8 of their places (the first beat of the older
one leaves in that cycle and frees its place at the end of it). With its own 4 beats a store needs 12 places, and
the next power of two is 16. A store behind a store therefore finds room at once, is dispatched 4 cycles after
it, and its beats follow the earlier store's on ``lsu_st_valid`` without a gap. With the two-lane depth of 8,
every second store would wait 4 cycles at the head, holding up every operation behind it, and stores would move
8 beats in 12 cycles.

Link down and up
~~~~~~~~~~~~~~~~

``lsu_link_up`` rises when the register-file clear after core reset is over. When the cluster sees ``lsu_peer_up``
fall after having seen it high with ``lsu_link_up`` high, it flushes the link (R2-1). With ``lsu_peer_up`` low on
the port in cycle P, the cluster sees it in P+1 and ``lsu_link_up`` is low from P+2. Then:

- load beats not yet claimed by a dispatched load are discarded, and claimed beats are still read out. The flush
  waits until the read-out of every load dispatched by then is over, whatever its length (``D + 14``, or
  ``D + 10`` at 4 lanes)
- store beats not yet sent are dropped without an error, and the store credit count returns to 8 (16 at 4 lanes)
  and stays there while the link is down
- credits that arrive while either link-up is low are ignored
- every load not dispatched when the drop is seen, or accepted while the link is lost, dispatches without waiting
  for beats, writes poisoned zeros (``ld_poison``) and raises one error with source ``SRC_LOAD`` on
  ``iss_err_valid`` in D+6, with the lanes below ``vl`` in the lane mask and element 0
- stores wait at the head until the flush is over.

The flush is over once every claimed load beat has been read and no store beat is outstanding, and ``lsu_link_up``
rises again in the next cycle. The peer's side of these rules is given in :doc:`integration`.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low at the ports. Because the ASAP7 scan flops have
no asynchronous reset, each is sampled like data by a three-flop synchronizer (``exu_reset_sync``) in its own clock
domain, and all logic resets synchronously. In the core domain the handshake outputs (``iss_ready``,
``lsu_ld_credit``, ``lsu_link_up``) are cleared from stage 2 and all other logic and the lanes from stage 3, so the
handshakes close one cycle before the logic behind them enters reset (DR-09). Stage 2 is used rather than stage 1
because stage 1 may still be metastable (R2-4). The refill pass-through has no reset. The port timing of both
resets is given in :doc:`interface`.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the sequencer, the sleep controller, the load and store links, error collection, the core side
of both crossings and the lanes. All queued and in-flight operations are dropped, including one accepted in the
last cycle before the reset reached the logic. ``iss_ready`` and ``lsu_link_up`` are low in every cycle in which
the logic is in reset, and stay low for the 36 cycles of the register-file clear after it. The unit clock gates are
held open during reset so that the units see it. The ring node keeps forwarding, reads ``ERR_COUNT`` as 0 until
the core has loaded again, and resends the register image because the core side's loaded flag is low. Until that
load the sleep controller keeps every unit awake.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset restores the register image to its reset values, clears the ring's copy of ``ERR_COUNT``, drops the
request of a crossing in progress and sets pending. A packet that arrives while the node is in reset is lost, and
``ring_out_valid`` is low. A crossing in progress ends in one of two ways. If the core has already seen the
request, it loads the frozen capture register, which is a whole image written before the reset. Otherwise it loads
nothing. In both cases the ring side waits for the acknowledge to fall, then sends the reset image, so the core
ends with the reset values. Neither acknowledge synchronizer is reset, so a crossing in flight when its sender is
reset still ends with the acknowledge low before a new capture is taken.

Both resets
~~~~~~~~~~~

Both resets may overlap in any order and release in any order, each at least its own minimum length. The core
then holds the reset values whatever the order, because whichever side leaves reset last triggers a crossing of
the image (the ring through pending, the core through its loaded flag).

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must last long enough for the crossings it interrupts. An asynchronous edge can be lost at each end of
the pulse, so the logic sees one cycle less than the port is held low.

``ring_rst_n`` must be low for at least **5 ring_clk cycles** (50 ns) with ``ring_clk`` running, so that the logic
sees at least 4. One cycle clears the node and its output register and drops the request. Three more let the
acknowledge of an interrupted crossing return low through the two-flop acknowledge synchronizer, with one cycle
for metastability. Packets are handled from the 4th ``ring_clk`` cycle after the port rises, because the reset takes
3 cycles to reach the logic.

``core_rst_n`` must be low for at least **33 core_clk cycles** (31 ns) with ``core_clk`` running, so that the logic
sees at least 32, which is 3 ring cycles. When a core reset drops the count request, the ring side may still be
loading the old count capture for up to 3 ring cycles, and the core must not take a new capture before then. Every
core pipeline clears in one edge, and the gated units need two, so the crossing sets the length.

Simulation has no metastability, so shorter pulses also pass in simulation. These minimums come from the analysis
above, and the testbench applies exactly them.

Issue in the first and last cycle of a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``iss_ready`` is cleared from stage 2, so it is low in the first cycle in which the logic is in reset. An
operation offered in the cycle before that is accepted and then dropped with everything else in the queue. In the
last cycle of reset, and for 36 cycles after it, ``iss_ready`` is low. The first operation can be accepted in the
cycle after ``iss_ready`` is first seen high.


Floorplan
---------

The top's outline is set by the specification: a 2:1 rectangle, long edges north and south, that holds the
synthesized cells and SRAMs of both levels at 62% starting utilization. The lanes' shape follows from it.

============================================== ==================
Synthesized content                            um\ :sup:`2`
============================================== ==================
lane cells, one lane                           4,783.4
24 SRAMs of 6.08 x 16.8 um, one lane           2,451.5
top cells (synthesis with the lanes as boxes)  2,595.6
both levels, two lanes                         17,065.3
============================================== ==================

At 62% the core is 27,525 um\ :sup:`2`. With a core margin of 1.08 um (four rows) the die height ``h`` solves
``(2h - 2.16)(h - 2.16) = 27,525``, which gives 118.93 um, or 440.50 rows of 0.27 um. The script takes the
nearest whole row, 440 rows (118.80 um), and twice that as the width, 237.60 um. The die is 28,227
um\ :sup:`2` and the core 235.44 x 116.64 um, at 62.1%. Rounding up instead would add a whole row, about
64 um\ :sup:`2` of die, and a small growth of the content could then push the die over the specification's
28,400 um\ :sup:`2`. The floorplan script does this sum from the synthesized netlists, so the outline follows
any change of area.

=============== ================ ==========================================================================
Level           Die (um)         Contents
=============== ================ ==========================================================================
exu_cluster     237.60 x 118.80  north band, two lanes side by side, south band
exu_lane        116.10 x 93.96   24 SRAMs and the lane's cells, 1.08 um core margin all round
=============== ================ ==========================================================================

The top keeps the data flow of the architecture. The north band holds the sequencer and issue queue, the sleep
controller, the ring node and the crossings, with the issue, ring and power-manager pins in the middle half of the
north edge and the clock pins at its centre. The lanes sit side by side below it, lane 0 at the west, both in R0.
The south band holds the load and store buffers and credit logic, cut into one slice per lane with each lane's
load-store pins directly under it, and the refill stages: stage 1 at the west end, stage 2 in the middle and stage 3
at the east end, each in a region of its own. The refill pins take the same order on the west and east edges, on
M4 and M6, spread over the band.

Band heights
~~~~~~~~~~~~

The bands hold the top's cells, and they grow more than the lane's on the way to the final layout. In the first
full pass (r09) the top's 2,600 um\ :sup:`2` of synthesized cells became 3,532 um\ :sup:`2`, mainly from hold
buffers on the input ports, whose minimum input delay is zero, and the scan swap. Of that, 1,299 um\ :sup:`2` sat
in the north band and 2,233 um\ :sup:`2` in the south band. Each band loses 1.0 um to the lanes' halo, so we
size both to about 73% of their free rows at the end, which is also where the lane ends.

- North band, 8.64 um (32 rows): 1,299 / (235.44 x 7.64) = 72%.
- South band, 14.04 um (52 rows): 2,233 / (235.44 x 13.04) = 73%. The 288 refill wires run west to east on M4
  and M6, which the band's own logic leaves to them. M4 has 20.8 tracks per um (48 nm pitch) and M6 15.6 (64 nm),
  so at 80% use they carry 29 wires per um, and the bus needs 9.9 um of the band's 13.04 um.

Lane field
~~~~~~~~~~

The field between the bands is 116.64 - 8.64 - 14.04 = 93.96 um tall. Across it are the two lanes, a 2.16 um
channel between them and 0.54 um at each end, which leaves the floorplan room to move each lane west onto the
top's tracks. That gives each lane (235.44 - 2.16 - 1.08) / 2 = 116.10 um, rounded down to the 0.054 um site.
The channel has no placement rows, because cells there force their nets through it. Each lane's halo is 1.0 um.

The lane's core is then 113.94 x 91.80 um (10,460 um\ :sup:`2`). Its synthesized content fills 69.2% of it,
above the top's 62%, because the top's bands, channel and halos hold fewer cells than their area. The 24 SRAMs
with their halos take 3,387 um\ :sup:`2`, so the lane's 5,275 um\ :sup:`2` of cells after the scan swap need
0.75 of the free area, and the placement density is 0.76.

Inside a lane, control and the SRAM address registers sit in a north band of 8.64 um. Below it is the SRAM field,
one column per bank with its three copies stacked, 3 x 16.8 = 50.4 um tall. A wall of six macros would be
100.8 um and would not leave room for the bands (DR-11). The eight columns pair up with their pins facing a common
logic channel (the west column of a pair in MY, the east one in R0), so four channels each hold the write-back,
held copy, bypass and bank select of two banks. The channel width is set by the wires leaving it. Two banks send
2 x 3 x 46 = 276 bypass outputs south to the operand registers and receive about 110 write-back and address wires.
The lane's vertical signal layers are M3 and M5 (36 and 48 nm pitch, 48.6 tracks per um, 38.9 at 80%), so about
390 wires need 10.0 um. The channel is 9.72 um (180 placement sites), and with the SRAMs' 1.0 um halos on both
sides, which carry wires but no cells, the wires have 11.7 um. The field is
8 x 6.08 + 4 x 9.72 + 16 x 1.0 (halos) = 103.5 um wide, within the lane's 113.94 um core width, and each pair
of columns is centred in a quarter of the core. The field takes 8.64 + 50.4 + 2.0 = 61.0 um of the core's height,
which leaves 30.8 um below it, across the lane's width, for the units, with the FP multiplier and the integer
multiplier nearest the operand registers, then write-back checks and the load and store slices at the south edge.

Layers: M8 and M9 carry power only. The top routes its signals on M2 to M7. The lane routes its signals on M2 to
M6 and its clock on M4 to M6, has its pins on M5, and uses M7 only for its supply straps, so that the top can cross
the lanes on M7 between them. The lane's abstract blocks M1 to M6 over the whole lane and on M7 only its 20 straps
(0.544 um wide, along the SRAM columns, 5.2 to 6.1 um apart), which leaves about 1,500 of the lane's 1,800 M7
tracks to the top. The SRAM's pins and supply are on
M4, and it blocks M1 to M4 over its area, so the lane's wires cross the field on M5 and M6. The SRAMs sit on the M4
track grid, so that their pins are on tracks.


Floorplan for four lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The four-lane derivative builds the same RTL with ``EXU_LANES=4`` (``LANES`` = 4) into a top of its own. The
outline follows the same rule as at two lanes: a 2:1 rectangle, long edges north and south, holding the
synthesized cells and SRAMs of all four lanes and the top at 62% starting utilization. The floorplan script makes the same sum from the
synthesized netlists of the four-lane build (r22).

================================================= ==================
Synthesized content, four lanes                   um\ :sup:`2`
================================================= ==================
lane cells, one lane, plain flops                 3,816.7
12 SRAMs of 6.08 x 16.8 um, one lane              1,225.7
top cells, plain flops, lanes as boxes            3,816.7
both levels, four lanes                           23,986.3
================================================= ==================

The two cell areas agree to 0.04 um\ :sup:`2` by chance. They come from different netlists and reports: the
lane's is the floorplan script's sum over the lane's synthesized netlist, 28,375 cells and 12 SRAMs, which its
synthesis report gives as 4,805.621 um\ :sup:`2` with 988.956 um\ :sup:`2` of SRAM, so 3,816.665 um\ :sup:`2` of
cells; the top's is the trial synthesis's report over 22,958 cells with the lanes as empty boxes, 3,816.709
um\ :sup:`2`. Both netlists hold plain flops (3,550 and 8,031 DFFHQN), since the scan swap comes after the
floorplan, and neither figure counts the scan flops' larger area. After the swap the lane has 4,075.5 and the
trial top 4,402.1 um\ :sup:`2` of cells (r25).

The lane has 28,387 cells and 3,550 registers, and the top 22,953 cells and 8,031 registers (22,962 with the lanes
as empty boxes), both with the released synthesis settings. The block is 4 x 28,387 + 22,953 = 136,501 cells
against the plan's 138,000. The parts are further apart than the sum: the lane is 5% under the plan's 30,000, since
it has half the two-lane lane's SRAM banks and their write-back and read logic, and the top is 28% over its 18,000,
since the 16-beat load and store buffers hold 4,096 data flops and the four lanes' command and link registers
double.

At 62% the core is 38,687.5 um\ :sup:`2`. With the core margin of 1.08 um the die height ``h`` solves
``(2h - 2.16)(h - 2.16) = 38,687.5``, which gives 140.70 um, or 521.12 rows of 0.27 um. The script takes the
nearest whole row, 521 rows (140.67 um), and twice that as the width, 281.34 um. The die is 39,576.1
um\ :sup:`2` and the core 279.18 x 138.51 um, at 62.0%. Rounding up would add 152 um\ :sup:`2` of die.

=============== ================ ==========================================================================
Level           Die (um)         Contents
=============== ================ ==========================================================================
exu_cluster     281.34 x 140.67  north band 8.91 um, four lanes side by side, south band 19.44 um
exu_lane        67.878 x 110.16  12 SRAMs and the lane's cells, 1.08 um core margin all round
=============== ================ ==========================================================================

**Lane field.** Across the core are the four lanes in R0, lane 0 at the west, with a 2.16 um channel between each
pair and 0.54 um at each end: (279.18 - 3 x 2.16 - 2 x 0.54) / 4 = 67.905 um a lane, rounded down to the site,
67.878 um (1,257 sites). The field is 140.67 - 2.16 - 8.91 - 19.44 = 110.16 um tall, so the lane's core is
65.718 x 108.00 um (7,097.5 um\ :sup:`2`) and its synthesized content fills 71.0% of it. The channels carry the
top's clock and power and have no placement rows. The global placer sees room, not rows, so the top also closes
the whole field to cells with a placement blockage: without it, cells that timing pulled across the field were
legalized into the far band (r22).

**Inside the lane.** Control and the SRAM address registers keep the north band of 8.64 um. The 12 SRAMs stand in
four bank columns of three copies, 50.4 um tall, in two facing pairs: the west column of a pair in MY and the east
one in R0, each pair around a logic channel that holds the write-back, held copy, bypass and bank select of its two
banks. Each channel serves two banks as at two lanes, so it keeps the two-lane width, 9.72 um (180 sites), for
about 390 wires. The field is 4 x 6.08 + 2 x 9.72 + 8 x 1.0 (halos) = 51.76 um wide, each pair centred in one half
of the 65.718 um core, and takes 8.64 + 50.4 + 2.0 = 61.04 um of the core's height. Below it the units have the
lane's whole width and 46.96 um of height (3,086 um\ :sup:`2`), with the multipliers nearest the operand registers
and the load and store slices at the south edge. The lane's M7 carries 11 supply straps along the columns, which
leaves the rest of its M7 to the top.

**Bands.** The south band holds its cells at about 73% of its free rows, less the lanes' 1.0 um halo, and the north
band takes the rest of the 28.35 um that the lanes leave. With every cell held in its band (below), the final top of
r23 had 3,854.9 um\ :sup:`2` of cells in the south band and 1,263.1 um\ :sup:`2` in the north band. At 73% the
south band needs 3,854.9 / 0.73 / 279.18 + 1.0 = 19.9 um, and of the row counts that keep the lanes' edges in the
lower part of a global-route cell (below) the nearest is 72 rows:

- South band, 19.44 um (72 rows): 3,793.9 um\ :sup:`2` of cells in the final top of r25, 3,793.9 / (279.18 x
  18.44) = 74%. The band's M6 straps come every 1.8 um, alternating, up to 18.0 um.
- North band, 8.91 um (33 rows): 1,239.2 um\ :sup:`2`, 1,239.2 / (279.18 x 7.91) = 56%. The band carries the
  lanes' command wiring along its length and keeps the two-lane lane's pins and the top's north-edge pins, so it
  is not made shorter. Its four M6 straps of its own keep every row within 1.8 um of a strap of each net.

Both bands together hold the top's cells at 69.6% of their rows, so the two cannot both be at 73%. The first pass
(r21, r22) had other heights: 8.64 and 14.04 um, then 10.8 and 16.47 um, then 11.07 and 17.28 um, each step after
cells that spreading had pushed into the north band or a global-route overflow at the bands' rows beside the lanes.

The lanes' edges, where their pins are, fall in the lower part of a 0.57 um global-route cell. With the south edge
0.04 um below a cell's boundary the router overflowed the cells just inside the lanes (r22). The first pass's
global route still left one track over on 9 such edges (r22); once the top's cells were held in their bands
(below) it routed globally without overflow (r23), and the derivative's flow again stops on any.

**Where the top's cells go.** The lanes fill the field, and the placer's first, wire-length-only placement puts
many cells over it, from where spreading pushes each to the nearer band. At four lanes that split paths between
the bands: the store's write pointer sat in the north band and its slices' write enables in the south band, and
the path crossed the 111 um field five times (-484.7 ps at placement, r22). So the top's first placement starts
every register in its own band: the load-store unit, the refill stages, the lanes' load data, store data and error
registers in the south band, under their own lane where they belong to one, and the rest in the north band. The
dispatch decision's inputs from the load-store unit, the load buffer's count and the store buffer's reservations,
start by the sequencer's head in the north band (X4-5).

Two things still took paths across the field more than once in the first pass (-77.7 ps at placement, r22). The
other cells took the band of most of their neighbours, which counts neighbours, not nets, and left chains of gates
between the bands on both sides. And the south band holds three quarters of the top's cells, so spreading pushed
822 of the 6,174 registers seeded there into the north band, among them store entries whose input gates stayed in
the south band. Since r23 each gate whose paths all start in one band, or all end in one band, takes that band,
so that no path through it crosses the field more often than its ends need; the others take the band that makes
the fewest nets cross, a minimum cut between the two bands' fixed cells, and a gate of the cut moves to its loads'
band where they all share one (``scripts/band_cut.py``). Of the top's 22,949 cells 14,789 are placed by their
paths' ends, and 132 nets cross the field. Both placements then hold every cell in the band that it starts in,
and the timing-driven one keeps none of the buffers that it would add, since those would join no band and find no
room; a setup repair after the design repair does their work. The placed top then meets timing at SS (r23), and
in trials with three of the placer's random draws all three met it, where holding the bands with the placer's own
buffers gave -24.9, -21.3 and -254.9 ps.

**Pins.** The lane keeps the two-lane lane's pins and edges: 77 on its north edge on M5 (clock, reset, scan, the
command and the clock enables, the clock pin at the middle) and 78 on its south edge on M5 (load and store data,
poison, store error and the error report), each lane's load-store pins above its own slice of the south band. The
top's pins keep their edges and order: issue, ring and power-manager pins in the middle half of the north edge
with the clock pins at its centre, each lane's 32 bits of load and store data on the south edge directly under it,
and the refill pins on the west and east edges in the same order, spread over the south band.

**Clock budget.** Before the lane was fixed, the top was floorplanned and placed with the lanes as boxes (the
lane's outline, pins and straps from its power stage, and a timing view from its port budgets with the two-lane
lane's tree of 211.7 ps as the top read it in release 1.0), and given a trial clock tree. On the final outline the
trial's registers see ``core_clk`` 367.7 ps after the pin at SS, and the longest chain to a lane's clock pin, lane
0's at the west end with a repeater halfway, is 134.7 ps; the middle lanes' chains are 97.7 ps. A lane whose tree,
as the top reads it, takes up to 367.7 - 134.7 = 233.0 ps therefore fits the top as it is, and with 12 ps for the
lane's own figure and one 30 ps root pad, as at two lanes, the four-lane lane's clock-tree stage stops above
**275 ps**, and the clock check holds its final layout to the same limit. The trial tree's figure moves with its
placement: the same outline with M9 straps of 1.68 um in place of 2.0 um gave 412.6 ps and a chain of 138.2 ps,
and the final top itself came out at 334.9 ps (r22), so the lower trial figure is taken. The four-lane lane's own
figure is 197.7 ps at SS (r22), under both. The trial ran again with the top's placement of r23 (cells held in
their bands, the north band's straps): its registers see 366.2 ps and lane 0's chain is 126.5 ps, which allow a
lane tree of 239.7 ps and a limit of 281.7 ps, so 275 ps still holds; the final top of r23 comes out at 373.3 ps.
With the bands split anew (r25) the lanes sit 2.16 um higher and the trial's registers see 344.0 ps, with lane 0's
chain at 132.8 ps, which allows a lane tree of 211.2 ps. The limit is then **253 ps**, and the four-lane lane's
197.7 ps is under it.

The trial's worst paths after its tree, at SS with the boxes' budgets, with the first pass's placement (r22, both
M9 widths) and with the placement of r23 (1.68 um M9, cells held in their bands):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Setup (ps), 2.0 um M9
     - Setup (ps), 1.68 um M9
     - Setup (ps), r23
   * - dispatch decision into lanes 0, 1, 2, 3
     - +72.4, +105.0, +102.0, +83.6
     - +106.0, +163.1, +120.8, +96.4
     - +120.6, +135.5, +129.8, +117.9
   * - into the load-store unit
     - +50.3
     - +70.0
     - +64.3
   * - across the south band (refill, first stage)
     - +133.1
     - +132.1
     - +130.7
   * - outputs ``iss_*``, ``lsu_*``, ``refill_out_*``
     - +227.0, +128.0, +109.1
     - +176.9, +107.0, +127.0
     - +206.0, +152.2, +135.8
   * - outputs ``pm_*``
     - +344.2
     - +289.4
     - +271.0
   * - whole top, setup and hold
     - +50.3, +37.8
     - +61.4, +34.7
     - +43.1, +48.3

The dispatch decision reaches every lane with more than 70 ps to spare, so its last gating is not copied for each
pair of lanes, and no stage is added to it, since the wake overhead is at its bound of 5 (X4-5).

**Power grid.** The four-lane top has its own sign-off settings, in which each lane counts at the four-lane lane's
own cells' power plus 12 SRAMs at 1.0 mW (X4-2). A four-lane lane has 5 VSS and 6 VDD M7 straps where the two-lane
lane has 11 of each, and the first pass (r21), on the two-lane grid, dropped 4.32 mV on VSS at the lanes' middle
rows and 4.46 mV on VDD in the north band, over the top's 4.2 mV share. That drop sits in the M7 to M8 vias and
the M8 run to M9, which scale with the straps' width, and M8 and M9 carry no signals. So the four-lane top widens
M8's pairs to 2.0 um (the pair's 1.1 um gap stays) and M9 to 1.68 um at its 5.4 um pitch, which keeps the deck's
1.0 um between wide M9 straps (2.0 um there broke it on every strap, r22). The south band has one more M6 strap,
seven in all, for its extra height. The north band had only the regular 10.8 um pitch's one strap of each net,
and its top row dropped 0.616% on VDD (r22), 0.729% once its cells were held in the band (r23); it now has four
straps of its own, VSS at 131.4 and 138.06 um and VDD at 133.2 and 136.8 um from the core's bottom edge, so that
every row is within 1.8 um of a VDD strap, and the top dropped 0.550% on VDD and 0.594% on VSS (r23).

The drop analysis feeds each lane's current in at the middle row of its M7 straps, which lies in the 1.1 um gap of
an M8 pair. That left the worst VSS drop at the lanes, 4.16 mV at lane 3: the current ran 0.575 um along the lane's
0.544 um M7 strap to the pair's VSS strap, which alone took 2.2 mV, and with five VSS straps to six VDD each VSS
strap carries about a fifth more current. Lane 3's east VSS strap carried the most, 5.24 mA, with the longest way
on to M9. The pair therefore sits 0.13 um towards its VSS strap, which evens the two rails at the lanes, and the
top drops 0.504% on VDD and 0.535% on VSS (r25), at least 5% under the top's share on both.


Clocking
--------

``core_clk`` (938 ps) clocks the lanes, the sequencer, the links and the pass-through. ``ring_clk`` (10 ns,
asynchronous) clocks the ring node and its side of the crossings, on its own small tree. In scan shift both run at
10 ns. Every crossing between them goes through a synchronizer or a word held stable by a request and acknowledge
handshake.

The top reads each lane's tree from its timing view, takes the lanes' clock pins off its own tree, and gives each
lane a buffer chain from the clock pin, sized so that the lane's registers arrive within 10 ps of the top's mean.
Each SRAM's two clock pins get their own buffer before the lane's tree is built, so that the tree builder balances
the SRAM clocks with the registers. Every clock pin is held to 60 ps of slew at every corner. Every top-to-lane
and lane-to-top signal is registered on both sides. The lane's port registers drive only lane logic, never an
SRAM pin, so any useful skew on the SRAM clocks never lands on a port register (DR-14).

The lane's insertion delay is bounded by the top's clock budget. On this outline (r10) the top's registers see
``core_clk`` 319.5 ps after its pin at SS, with nothing added at the tree's root. The shortest chain to a lane's
clock pin is the buffer beside the clock pin and the one at the lane's pin, 81.8 ps. A lane whose tree, as the
top reads it from the lane's SS timing view, takes up to 319.5 - 81.8 = 238 ps therefore fits the top as it is.
The chain makes up any shortfall with buffers of about 30 ps, and the last buffer's size is then chosen to bring
the lane nearest the top's mean, which leaves the lanes within 4 ps of it (r10, r13). A later lane makes the top delay
its root, and with it every top register, which takes time from the top's output ports and adds hold buffers on
its inputs. We allow one such buffer, about 30 ps: the top's worst setup slack was +82.9 ps at SS in r10, and
the extra hold at FF, about 16 ps on each input, is within what hold repair adds. The top's clock-tree stage stops
if the lanes need more.

The lane's own figure is its mean register latency at SS, with its SDC driving the clock pin from a BUFx4. That
is about 12 ps later than the figure the top reads (221.2 against 209.1 ps in r10). The lane's clock-tree stage
therefore stops when its mean is over 238 + 12 + 30 = 280 ps, and the clock check holds the final layout to the
same limit. There is no lower limit, and the lane adds no delay of its own. A fixed limit is needed because the
lane is built before the top. The top's own stop checks the same budget on the layout itself. The four-lane lane's limit, 253 ps, is derived the same way from a
trial top in "Floorplan for four lanes".

The SRAM's Liberty is typical only. Its 218 ps access, 50 ps setup and 50 ps hold are taken at every corner with a
10% derate. The read path at SS is then about 240 ps of access, a 3:1 bypass, the 8:1 bank select and up to
80 um of wire into the operand register, since an operand bit gathers all four channels, 43 um apart at the
farthest, and the top copy's read pins are 35 um above the field's lower edge, within the roughly 780 ps that remain of the period after uncertainty, OCV and
the flop's own times. The FP multiplier, the integer multiplier with its residue prediction and the bypass into the
units are the expected critical paths. At placement (r02) the lane's worst paths are in write-back, at -6.4 ps.

Hold at the SRAM inputs sets the useful skew. A 50 to 60 ps advance of the SRAM clock at SS is only about 27 ps at
FF, while the 55 ps derated hold and 8 ps uncertainty stay, so any useful skew is sized at FF (DR-13). Each SRAM has
58 data inputs that can fail hold (write data 46, two addresses of 5, two enables), about 1,400 in a lane of 24
SRAMs. We budget two BUFx2 hold buffers on each, about 2,800 cells and 200 um\ :sup:`2` a lane (3% of its cell
area). This is an estimate until the clock tree is built.


Power grid
----------

The static IR-drop limit of 2% per rail (12.6 mV at 0.63 V) is divided between the levels because their drops
add: 1.4% inside a lane and 0.6% at the top. The lane's drop sits in its rails and logic channels, which only
straps on signal layers can relieve, while the top's larger share of the current runs in M8 and M9, which carry no
signals. Sign-off can only add to an SRAM's Liberty power, so the lane's own check counts each SRAM at its Liberty
power, about 5.9 mW at the workload, which is stricter than the specification's 1.0 mW. The top's check counts
each lane at its own cells' workload power plus 24 SRAMs at 1.0 mW (R2-5).

Inside the lane, M1 and M2 rails follow the rows, and M5 and M6 straps run at a 5.4 um pitch. The SRAMs draw
nearly all of the lane's current, so the lane's M7 straps follow the register-file columns: one supply just inside
each edge of a column, and one strap in the middle of each channel wide enough for it, 22 straps, 11 of each net,
with gaps of at least 4.09 um for the top's M7 tracks. A channel with a middle strap has the other net at both
borders; a narrower channel has one net at each border, so that neither net has to come across a whole column on
M6. Over each SRAM, four 0.216 um M5 straps a net cross the macro's M4 supply bars, starting with the net of the
column's west M7 strap, so that the outer ones lie under the M7 straps of their own net. The M6 offset is chosen
in the power stage so that every SRAM gets three M6 rows of each net. The vias onto the M4 bars are drawn with one
24 nm strip of M4 for each cut, since the kit's rules forbid M4 whose height is an even multiple of the minimum
width and the kit's register file has no layout to merge them with. The SRAM clock buffers, the lane's largest
cell currents, are placed midway between M5 straps of both nets. The lane's grid ends in its M7 straps, which are
its supply pins.

The top's bands reach M7 only through their own M5 and M6, because the lanes cut both. M5 runs at 3.6 um for each
net. M6 runs at 10.8 um, and the south band, which holds the load-store slices and the refill stages, gets six
more M6 straps so that one of each net comes about every 1.8 um. M7 runs at 10.8 um. M8 comes in VDD and VSS pairs
at 10.8 um, one pair across the lanes' middle row, where the drop analysis feeds each lane's current into its M7
straps, and one more VDD strap low in the south band under the refill stages. M9 runs at 5.4 um, so that a lane's
strap reaches M9 over at most 2.7 um of M8. M8 and M9 are 1.6 um wide. Denser M5, M6 or M7 everywhere took the
tracks that the lanes' pins and the refill bus need, and global routing overflowed (r12).
The four-lane top's grid differs in M8, M9 and the south band's M6 ("Floorplan for four lanes").


Scan and Vt
-----------

Full scan with muxed scan flops (``SDFH``), stitched by placement, one clock domain to a chain. There are 9
chains: 0 to 7 in the core domain, each a top segment followed by one lane chain (lane ``l`` owns chains
``4 l`` to ``4 l + 3``), and chain 8 in the ring domain. No chain ends on the first stage of a synchronizer. In
shift, ``scan_en`` holds the clock gates open through their test enable. Resets are synchronous, so the scan
multiplexer already isolates them and no reset bypass is built (DR-21). The flow's own constraints leave
``scan_en`` free, so shift paths get hold repair.

Synthesis reads only the RVT and LVT libraries. A script builds the cell list from the installed libraries at
build time and removes every SLVT cell and nothing else. Cells start in RVT and move to LVT where slack needs it.
The kit's SRAM-flavour cells are also kept out, because synthesis would pick them for leakage and push RVT below its
share. The Vt report by instance class must show no SLVT instance and at least 30% RVT.


Verification
------------

The top-level testbench drives and observes the ports only, with the load-store unit, the ring master and the
power manager modelled beside it. Its runs are ``+test=workload``, ``directed``, ``faults``, ``sleep``, ``ring``,
``resets``, ``links`` and ``random`` (seeds 1 to 3). Internal bounds are RTL assertions that run in every
simulation:

========================================= ======================================================================
Check                                     Where
========================================= ======================================================================
read timing of every bank and copy        ``exu_lane``
one writer per bank and cycle             ``exu_lane``
divider idle at its write-back            ``exu_lane``
wake bound 5 + ``RAMP[u]``                ``exu_cluster``
no dispatch to a sleeping or ramping type ``exu_sleep``
no divide write-back beside a dispatch    ``exu_seq``
no load beat without a credit             ``exu_lsu_load``
no store credit beyond the agreed depth   ``exu_lsu_store``
========================================= ======================================================================

The workload run prints two figures computed from port events with the offsets above. ``unit_throughput_pct`` is
the lowest over the four pipelined unit types of 100 times the elements retired over ``LANES`` times the cycles
from a phase's first acceptance to the rise of ``iss_idle``, with at least 100 independent 16-element operations a
phase, and must be at least 95. ``wake_overhead_cycles`` is the largest first-issue cycle minus request cycle minus
ramp over every wake, with the issue cycle taken as the operation's completion less the offset the same operation
shows awake, and must be at most 5. :doc:`design_review` lists the test that covers each review finding.

Each figure in this document names the run that made it (runs/). The SRAM's Liberty is typical only and the
kit's register file has no layout, so every timing, power and IR-drop figure that involves the SRAMs is an
estimate.
