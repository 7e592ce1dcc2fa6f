Interface
=========

This is what ``exu_cluster`` and ``exu_lane`` show at their ports and registers, at ``LANES`` = 2. Every input is
sampled at the rising edge of its clock and every output is driven from a register clocked by that edge. Inputs
other than the static ``scan_en`` are registered before any logic, except ``ring_in_valid`` and ``ring_in_data``.
Those pass an address compare and a 16-bit multiplexer into the ring node's output and register-image flops, so
that a packet is forwarded in one ring cycle. "Reset" is the value while the synchronized reset of the port's
domain is asserted. Cycle offsets count from dispatch in cycle D, as in :doc:`plan`. An operation accepted in cycle
A is dispatched in ``A + 2`` at the earliest. Clock periods, port budgets and the minimum reset lengths are given in
:doc:`integration`.


Ports of exu_cluster
--------------------

==================== ===== ======= ======= ======= ====== ================================================================
Port                 Dir   Width   Clock   Edge    Reset  Meaning
==================== ===== ======= ======= ======= ====== ================================================================
core_clk             in    1               north          core clock
ring_clk             in    1               north          ring clock, asynchronous to ``core_clk``
core_rst_n           in    1       async   north          core reset, active low
ring_rst_n           in    1       async   north          ring reset, active low
iss_valid            in    1       core    north          an operation is offered
iss_op               in    96      core    north          the operation, encoded below
iss_ready            out   1       core    north   0      an operation offered in this cycle is taken
iss_idle             out   1       core    north   0      nothing queued or in flight, see below
iss_err_valid        out   1       core    north   0      one or more errors in this cycle
iss_err_info         out   17      core    north   0      the error, encoded below, 0 when ``iss_err_valid`` is low
ring_in_valid        in    1       ring    north          a packet on ``ring_in_data``
ring_in_data         in    32      ring    north          ring packet
ring_out_valid       out   1       ring    north   0      a packet on ``ring_out_data``
ring_out_data        out   32      ring    north   0      ring packet, one ``ring_clk`` cycle after it arrived
pm_pdn_req           out   4       core    north   0      bit ``u`` high while unit type ``u`` is asleep, from
                                                          the second cycle of a sleep since release 1.1
lsu_ld_valid         in    1       core    south          one load beat
lsu_ld_data          in    128     core    south          load beat, element ``j`` in ``[32j+31:32j]``
lsu_ld_miss          in    1       core    south          a long load stall is in progress (level)
lsu_st_credit        in    1       core    south          one store credit returned per cycle high
lsu_peer_up          in    1       core    south          the load-store unit's link-up
lsu_ld_credit        out   1       core    south   0      one load credit returned per cycle high
lsu_st_valid         out   1       core    south   0      one store beat
lsu_st_data          out   128     core    south   none   store beat, element ``j`` in ``[32j+31:32j]``
lsu_st_err           out   1       core    south   0      the beat holds an element that failed its check or was poisoned
lsu_link_up          out   1       core    south   0      the cluster's link-up
refill_in_data       in    256     core    west           refill data
refill_in_ctrl       in    32      core    west           refill control
refill_out_data      out   256     core    east    none   ``refill_in_data`` three cycles later, same bit order
refill_out_ctrl      out   32      core    east    none   ``refill_in_ctrl`` three cycles later, same bit order
scan_en              in    1               north          shift enable, also opens every unit clock gate
scan_in              in    9               north          chains 0 to 7 in ``core_clk``, chain 8 in ``ring_clk``
scan_out             out   9               north          chain outputs, stitched by the flow
==================== ===== ======= ======= ======= ====== ================================================================

``lsu_st_data`` and ``lsu_st_err`` are meaningful only with ``lsu_st_valid``. ``lsu_st_data`` changes only in a
cycle with ``lsu_st_valid`` and holds the last beat in the others. ``ring_out_data`` is meaningful only with
``ring_out_valid`` (it follows ``ring_in_data`` in the other cycles). Bits [95:74] of ``iss_op`` are ignored.

``iss_idle`` is a register. It is high in cycle X+1 when, in X, the port register, the queue and the head are empty,
no divide is pending, every store beat has been sent and none is still being captured, and the last lane command (a
divide write-back included) went out in a cycle D with X at least ``D + OFS_ERR_LANE_OUT + NB + 1``. It therefore
rises in ``D + 19`` at the earliest, after any error of the last operation has appeared on ``iss_err_valid``. It is
low in reset and during the register-file clear. An operation accepted in cycle A makes it low in ``A + 2``, and it
may still be high in ``A + 1``. Load beats may still sit in the load buffer while it is high.


Issue handshake
---------------

An operation is taken at the edge that ends a cycle in which ``iss_valid`` and ``iss_ready`` are both high. While
``iss_ready`` is low, ``iss_valid`` and ``iss_op`` are ignored. ``iss_ready`` is a register. It is low in reset and
during the register-file clear, and after that it is high in the next cycle whenever the port register, the head
register and the 8-entry queue together hold at most 6 operations. That leaves room for the two that can still
arrive after it falls. Operations are dispatched in the order they were taken, at most one a cycle.


Issue word
----------

========= ============ =======================================================================================
Bits      Field        Meaning
========= ============ =======================================================================================
[2:0]     unit         0 ALU, 1 multiplier and divider, 2 FP adder, 3 FP multiplier, 4 load, 5 store, 6 hint,
                       7 reserved
[7:3]     func         function within the unit, below
[12:8]    vd           destination register
[17:13]   vs1          second source (replaced by the scalar in the scalar form)
[22:18]   vs2          first source
[27:23]   vs3          store data, multiply-add addend
[32:28]   vl           vector length, 1 to 16, and values above 16 act as 16. An operation with 0 writes nothing
                       but holds the unit for its ``NB`` cycles, still counts as a writer of ``vd`` for the
                       read-after-write rule, and sends a lane command that counts for ``iss_idle``
[33]      scalar       the ``vs1`` operand is the scalar in every element
[65:34]   scalar       the scalar operand
[69:66]   sleep hint   bit ``66 + u`` is a sleep hint for unit type ``u``
[73:70]   wake hint    bit ``70 + u`` is a wake request for unit type ``u``
[95:74]   reserved     ignored
========= ============ =======================================================================================

Operations compute ``vd = vs2 OP vs1`` element by element. Elements at or above ``vl`` are left unchanged. Shifts
use ``vs1[4:0]``. Compares and set-less-than write 1 or 0. A reserved unit code, or a function code not listed for a
unit, makes the operation a hint: it is accepted, writes nothing, and its sleep and wake bits act. A load writes
``vd`` from ``ceil(vl / 4)`` beats. A store sends ``ceil(vl / 4)`` beats of ``vs3`` with elements at or above ``vl``
set to 0. A load or store with ``vl = 0`` moves no beat.

=================== ====== ==========================================================================================
Unit                func   Operation
=================== ====== ==========================================================================================
ALU                 0-4    add, sub (``vs2 - vs1``), and, or, xor
ALU                 5-7    sll, srl, sra
ALU                 8-11   min, max (signed), minu, maxu
ALU                 12-13  slt, sltu
multiplier          0-3    mul (low word), mulh (signed x signed), mulhu, mulhsu (``vs2`` signed x ``vs1`` unsigned)
multiplier          4      macc: ``vd = low32(vs2 * vs1) + vs3``
multiplier          8-11   div, divu, rem, remu (``vs2 / vs1``)
FP adder            0-1    fadd, fsub (``vs2 - vs1``)
FP adder            2-3    fmin, fmax
FP adder            4-6    feq, flt (``vs2 < vs1``), fle
FP multiplier       0      fmul
load, store         any    ``func`` is ignored
=================== ====== ==========================================================================================

Division follows the RISC-V results: division by zero gives a quotient of all ones and a remainder equal to the
dividend, and ``-2^31 / -1`` gives ``-2^31`` with remainder 0. FP32 rounds to nearest even. Subnormal inputs and
results are flushed to zero with their sign kept, overflow rounds to infinity, and every NaN result is
``0x7FC00000``. fmin and fmax of one NaN return the other operand and of two NaNs the canonical NaN.
``fmin(-0, +0)`` is ``-0`` and ``fmax(-0, +0)`` is ``+0``. feq, flt and fle write 0 when either input is a NaN.


Error report
------------

========= ============ ====================================================================================
Bits      Field        Meaning
========= ============ ====================================================================================
[3:0]     lanes        lanes with an error in this cycle (bits at or above ``LANES`` are 0)
[6:4]     source       0 ALU, 1 multiplier, 2 FP adder, 3 FP multiplier, 4 divider, 5 load, 6 store
[11:7]    register     ``vd`` of a write-back or load error, ``vs3`` of a store error
[15:12]   element      element index of the named error (0 for a load error)
[16]      overflow     more than one error event in this cycle (two lanes, two banks of one lane, or two
                       sources)
========= ============ ====================================================================================

The named error is the lowest failing lane's write-back error, then a store error, then a poisoned load
completion. ``iss_err_valid`` is high for one cycle for each cycle with an error. A write-back mismatch of bank ``k``
appears in ``D + 11 + k``, a store element failure in ``D + 8 + k`` and a poisoned load completion in ``D + 6``. A
poisoned element below ``vl`` counts as a store element failure. A store failure is reported once for each bank
captured, so a 16-element store can raise up to 8 events. The store's beat is still sent, with ``lsu_st_err`` high.


Load and store links
--------------------

A load beat is taken in a cycle in which ``lsu_ld_valid``, ``lsu_peer_up`` and ``lsu_link_up`` are all high. The
load-store unit may send one beat for each credit it holds. It starts with 8 credits, and every cycle with
``lsu_ld_credit`` high returns one. A credit on ``lsu_ld_credit`` in cycle C may be used for a beat from ``C + 1``.
Beats are matched to loads in the order they arrive, ``ceil(vl / 4)`` beats to a load, and a load is dispatched only
when all its beats are present (a beat in the port register counts). ``lsu_ld_credit`` for beat ``b`` of a load is
high in ``D + 5 + 2b``.

The cluster sends one store beat for each store credit it holds. It starts with 8, and every cycle with
``lsu_st_credit``, ``lsu_peer_up`` and ``lsu_link_up`` high returns one. A credit on the port in cycle C is counted
at the end of ``C + 1``, and the beat that it allows is on ``lsu_st_valid`` in ``C + 3`` at the earliest. Beat ``b``
of a store is on ``lsu_st_valid`` in ``D + 10 + 2b`` at the earliest, and beats leave in the order of their stores.
While either link-up is low, the count is held at 8 and no beat is sent.

Both link-ups are levels. ``lsu_ld_credit`` and ``lsu_st_valid`` are sent only when the cluster saw both link-ups
high in the cycle before, and the load-store unit must ignore them while either is low (see
:doc:`integration`). The links carry no addresses, so the order of memory accesses between loads and stores is the
load-store unit's own. What happens when a link-up falls is given below under `Link-down`_.

At 4 lanes (releases 2.0 and 2.1) the links follow the same rules with the depths and cycles below. A beat is then one bank
of every lane, and each link can carry one beat every cycle.

=================================================== ================== ================
Link figure                                         2 lanes            4 lanes
=================================================== ================== ================
load credits held by the load-store unit at reset   8                  16
store credits held by the cluster at reset          8                  16
``lsu_ld_credit`` for beat ``b`` of a load          ``D + 5 + 2b``     ``D + 4 + b``
beat ``b`` of a store on ``lsu_st_valid``, earliest ``D + 10 + 2b``    ``D + 9 + b``
beats on each link on average, at most              one every two      one a cycle
                                                    cycles
=================================================== ================== ================

Within its credits either side may send beats in consecutive cycles.

The four-lane links run at one beat a cycle when the load-store unit sends the beat that a load credit buys within
8 cycles of that credit on ``lsu_ld_credit`` (credit in C, beat by ``C + 8``), holds 16 store beats, and returns
each store credit within 13 cycles of its beat on ``lsu_st_valid``. A slower load-store unit lowers the rate and
breaks no rule. The bounds are derived in :doc:`plan`.


Ring packets and registers
--------------------------

A ring packet is one 32-bit word.

========= ========= ==========================================================================
Bits      Field     Meaning
========= ========= ==========================================================================
[31:30]   kind      0 write, 1 read, 2 read response, 3 write acknowledge
[29:24]   node      destination node, this cluster is ``0x11``
[23:16]   address   register address
[15:0]    data      value written, or value returned
========= ========= ==========================================================================

A packet is taken in a cycle with ``ring_in_valid`` high and leaves on ``ring_out`` in the next ``ring_clk`` cycle.
A write or read with node ``0x11`` is answered in place: the packet leaves as a write acknowledge carrying the
register's value after the write, or as a read response carrying its value. The answer keeps the node and address
fields of the request. Unknown addresses read 0 and ignore writes, and are still answered. Every other packet, a
response or acknowledge for node ``0x11`` included, is forwarded unchanged.

=========== ============== ========== ======= =================================================================
Address     Name           Access     Reset   Meaning
=========== ============== ========== ======= =================================================================
0x00        ID             RO         0x0E12  identifies the cluster and its release: 0x0E12 since release 1.1, 0x0E11 in
                                               release 1.0
0x01        SLEEP_EN       RW [3:0]   0xF     bit ``u`` allows unit type ``u`` to sleep
0x02        MISS_WEIGHT    RW [7:0]   16      added to the predicted idle time while ``lsu_ld_miss`` is high
0x04-0x07   BREAK_EVEN[u]  RW [11:0]  64      break-even idle cycles of unit type ``u``
0x08-0x0B   RAMP[u]        RW [3:0]   2       cycles from a wake to the first dispatch to unit type ``u``
0x0C        ERR_COUNT      RO, write  0       saturating 16-bit count of ``iss_err_valid`` cycles, any
                           clears             write clears it
=========== ============== ========== ======= =================================================================

Unit types are 0 ALU, 1 multiplier and divider, 2 FP adder, 3 FP multiplier. Bits above a field's width are
ignored on writes and read as 0. A write to ID is ignored and answered with its value.

A write takes effect at the edge that ends its cycle, and its acknowledge carries the new value. Once the core side
has loaded since its reset, the new value is in use by the sleep controller within 6 ``ring_clk`` and 5
``core_clk`` cycles of that edge (64.7 ns), and within 1 ``ring_clk`` and 5 ``core_clk`` cycles (14.7 ns) when no
crossing is in flight (no other ring write and no ring reset in the 14 ring cycles before it, and no core reset in
the 40 ring cycles before). Until the core side has loaded after a core reset, no unit sleeps. It loads within 15
``ring_clk`` cycles of the release of the core reset, or of the ring reset if that is released later. ``ERR_COUNT``
reads 0 while the core side has not loaded the configuration since its reset, and for about 10 ring cycles after a
ring reset. An error shows in ``ERR_COUNT`` within 12 ring cycles of the ``iss_err_valid`` cycle that counted it.


Reset timing
------------

Edges are counted on the reset's own clock, from the first edge that samples the reset port low (for assertion) or
high (for release) as edge 1. An output event is given as the first edge at which the output is sampled at its new
value, and an input event as the edge that samples the input. The edges are those of the RTL without
metastability. A synchronizer flop that goes metastable can move any row by one edge.

=========================================================== ==============================================
Event                                                       Edge
=========================================================== ==============================================
``iss_ready``, ``lsu_ld_credit``, ``lsu_link_up`` 0         from edge 4 of ``core_rst_n`` low
every other ``core_clk`` output at its reset value          from edge 5 of ``core_rst_n`` low
``iss_ready``, ``iss_idle`` and ``lsu_link_up`` first high  edge 41 after release
``ring_out_valid`` 0                                        from edge 5 of ``ring_rst_n`` low
a packet on ``ring_in`` is lost                             from edge 4 of ``ring_rst_n`` low to edge 3
                                                            after release
packets handled                                             from edge 4 after release
=========================================================== ==============================================

The refill outputs have no reset and keep moving data through either reset.


Ports of exu_lane
-----------------

All lane inputs come from registers at the top and are registered again inside the lane by registers that drive only
lane logic. All lane outputs come from registers. ``core_rst_n`` is the top's synchronized core reset.

============= === =========== ===== ========================================================================================================
Port          Dir Width       Reset Meaning and timing
============= === =========== ===== ========================================================================================================
core_clk      in  1                 core clock
core_rst_n    in  1                 synchronous reset, active low, already synchronized
scan_en       in  1                 shift enable, also the test enable of the four clock gates
scan_in       in  LANE_CHAINS       chain inputs, used only by the flow's stitching
scan_out      out LANE_CHAINS       chain outputs, 0 in the RTL
seq_valid     in  1                 a command, in D+1
seq_unit      in  3                 command kind: 0 ALU, 1 multiply, 2 FP add, 3 FP multiply, 4 load, 5 store, 6 divide, 7 divide write-back
seq_func      in  5                 function code
seq_vd        in  5                 destination
seq_vs1       in  5                 operand b source (copy 1)
seq_vs2       in  5                 operand a source (copy 0)
seq_vs3       in  5                 store data or addend source (copy 2)
seq_mask      in  NB                bit ``k`` high when element ``k * LANES + lane`` is below ``vl``
seq_scalar_en in  1                 scalar form
seq_scalar    in  32                scalar operand
cg_en_alu     in  1                 ALU clock enable, registered in the lane before its gate
cg_en_mul     in  1                 multiplier and divider clock enable
cg_en_fadd    in  1                 FP adder clock enable
cg_en_fmul    in  1                 FP multiplier clock enable
ld_data       in  32                load element of bank ``k`` in D+6+k
ld_poison     in  1                 write this load element as a poisoned zero
st_data       out 32          none  store element of bank ``k`` in D+6+k, 0 for elements at or above ``vl``
st_err        out 1           0     that element failed its check or was poisoned
err_valid     out 1           0     a write-back mismatch of bank ``k`` in D+8+k shows here in D+9+k
err_multi     out 1           0     more than one bank mismatched in that cycle
err_unit      out 3           none  source of the lowest mismatching bank, coded as in ``iss_err_info``
err_reg       out 5           none  its ``vd``
err_bank      out BANK_W      none  its bank
============= === =========== ===== ========================================================================================================

The lane holds its unit clock gates open while ``core_rst_n`` is low, and for the first 32 cycles after it rises
writes zero to every word of its SRAMs. No command may arrive in that time. A command that reads a register must
come at least ``RAW_DISTANCE`` (4) cycles after the command that writes it, and the lane does not check this.


Where requests meet
-------------------

Every case in which two requests can meet on one register, unit, buffer, link or register of the ring is listed
here with its outcome, or with the statement that the order is free.

Registers and units
~~~~~~~~~~~~~~~~~~~

Two operations on one vector register
  Every operation reads the values written by all operations taken before it and none written by a later one, and
  a register written by two operations ends with the later one's value. The sequencer dispatches a reader at least
  4 cycles after the writer of its source, and after a divide's write-back command rather than the divide. An
  operation that writes the destination of a pending divide waits for that write-back command. A later write never
  reaches a register before an earlier read of it, because every read of bank ``k`` comes in ``D + 4 + k`` and
  every write in ``D + 8 + k`` of a later D.

Write-back and a read of the same register in one cycle
  In the lane, a read of bank ``k`` in the write-back cycle ``w + k`` of the same register returns the word being
  written, from the write-back register, and a read in ``w + k + 1`` returns it from the held copy. From
  ``w + k + 2`` the SRAM returns it. A mismatch found in ``w + k`` poisons the reader's result, or fails the
  element of a store.

Two writers to one bank
  Cannot happen. Every unit, load and divide write-back writes bank ``k`` at ``D + 8 + k``, the sequencer sends at
  most one command a cycle, and the register-file clear ends before ``iss_ready`` first rises. ``exu_lane`` asserts
  it.

Two operations for one unit
  The resources are the ALU, the multiplier with the divider, the FP adder, the FP multiplier, the load path and the
  store path. An operation waits until ``NB`` (8) cycles after the previous dispatch to its resource. Operations for
  different resources can dispatch in consecutive cycles.

Divide write-back and a dispatch
  The dispatch wins. The write-back command is sent in the first cycle from ``DIV_WB_MIN`` (276, or 140 at 4 lanes)
  cycles after the divide in which the head is not dispatched, hints included, so the two never share a cycle. The
  write-back command holds no resource. An operation that waits on the divide cannot dispatch, so the write-back
  then gets its cycle. A stream that dispatches in every cycle delays it for as long as the stream lasts, and
  ``iss_idle`` stays low until it is sent.

Multiply during a divide, and a second divide
  A multiply or multiply-add can dispatch ``NB`` cycles after a divide while the divider is still working. A second
  divide waits until ``DIV_REISSUE_GAP`` (``NB + 4``, 12 at 2 lanes and 8 at 4) cycles after the first one's
  write-back command.

Sleep and wake
~~~~~~~~~~~~~~

Wake request and sleep decision
  A wake request for a unit type in the cycle of its sleep decision wins, and the unit stays awake. A wake request
  in the cycle after the decision wakes it again. The lanes miss one gated clock edge, and the wake bound counts
  from the request. In release 1.0, ``pm_pdn_req[u]`` is then high for that one cycle. Since release 1.1 it stays
  low, because the request rises only in the second cycle of a sleep.

Wake request in the second or a later cycle of a sleep
  In every release ``pm_pdn_req[u]`` falls in the cycle after the wake request. Since release 1.1 a wake request in
  the second cycle of a sleep gives a request that is high for that one cycle, the shortest that the block can
  give.

Sleep hint and wake hint for one unit type
  When one operation carries both bits for a type, the wake hint wins and the sleep hint is dropped. A sleep hint
  dispatched in the cycle of a wake or of a sleep decision for its type is dropped.

Sleep hint and dispatch to the same unit type
  A sleep hint carried by an operation for the same unit type takes effect. The unit cannot sleep before that
  operation is drained.

Divide pending and sleep
  The multiplier type does not sleep while a divide is pending, and its write-back command counts as a dispatch to
  it.

Configuration write and a unit's state
  Clearing a ``SLEEP_EN`` bit is a wake request for a sleeping type. A new ``RAMP[u]`` applies from the next wake,
  and a ramp in progress keeps its count. New ``BREAK_EVEN[u]`` and ``MISS_WEIGHT`` values act on the next sleep
  decision and never wake a sleeping unit.

Credits and beats
~~~~~~~~~~~~~~~~~

Load credit and a new beat in one cycle
  The order is free. A beat on ``lsu_ld_valid`` spends a credit that the load-store unit already held, and a credit
  on ``lsu_ld_credit`` in the same cycle adds to its count from the next cycle.

Load beat without a credit
  Not allowed. The beat would overwrite the oldest unread beat in the buffer, and an assertion in ``exu_lsu_load``
  flags it in simulation.

Store credit and a store beat in one cycle
  Both are counted, so the count is unchanged. A credit that arrives while the count is 0 allows a beat in
  ``C + 3``.

Store credit beyond the agreed depth
  Not allowed. An assertion in ``exu_lsu_store`` flags a credit that would take the count above 8 (16 at 4 lanes).

Store beats waiting for credits
  They stay in the buffer in order. A store is dispatched only when the buffer has room for all its beats, so a
  store waits at the head while earlier beats fill the 8 places (16 at 4 lanes).

A load and a store at the same time
  The two links and their buffers are separate, and a load and a store can be in flight together. The order of
  their memory accesses is the load-store unit's own, as the links carry no addresses.

Link-down
~~~~~~~~~

When the cluster sees ``lsu_peer_up`` low in cycle P on the port, after having seen it high with ``lsu_link_up``
high, it flushes the link and ``lsu_link_up`` is low from ``P + 2``. It stays low until the flush is over, and
rises in the next cycle, even if ``lsu_peer_up`` is still low. The flush is over when no store beat is outstanding
and the read-out of every load dispatched in ``P + 1`` or earlier has ended, whatever the load's length, a poisoned
load and one with ``vl = 0`` included. A load dispatched after ``P + 1`` never holds the flush. ``lsu_link_up`` is
therefore high again from the latest of ``P + 3``, ``D + 14`` (``D + 10`` at 4 lanes) of the last load dispatched
in ``P + 1`` or earlier, and ``D + 16`` (``D + 12`` at 4 lanes) of the last store dispatched in ``P`` or earlier,
whatever its length. The load-store unit's side of the rules is given in :doc:`integration`.

Loads at link-down
  Claimed beats are still read out, so a load dispatched in ``P + 1`` or earlier completes normally. Every other load
  waiting in the cluster, and every load taken from cycle P until ``lsu_link_up`` is high again, dispatches without
  waiting for beats, writes poisoned zeros (``ld_poison``), returns no credit and raises one error with source
  ``SRC_LOAD`` on ``iss_err_valid`` in ``D + 6``, with the lanes below ``vl`` in the lane mask and element 0. Such a
  load with ``vl = 0`` raises no error. Unclaimed beats are discarded, and a beat is taken only with ``lsu_peer_up``
  high in its own cycle.

Stores at link-down
  Store beats not yet sent are dropped without an error, and the store credit count returns to 8 (16 at 4 lanes)
  and stays there while the link is down. A failing element of a dropped store is still reported on
  ``iss_err_valid``. Stores wait at the head from ``P + 1`` until the flush is over.

Credits and beats while a link-up is low
  Credits that arrive while either link-up is low are ignored. The cluster can still put a store beat on
  ``lsu_st_valid`` or a credit on ``lsu_ld_credit`` in ``P + 1``, and a store beat in the first cycle in which a core
  reset has taken ``lsu_link_up`` low. The load-store unit ignores both because its own or the cluster's link-up is
  low.

After the flush
  Stores dispatch again and their beats wait in the buffer until both link-ups are high. Loads taken while
  ``lsu_link_up`` is high wait for beats as usual.

Ring
~~~~

Two packets to one register
  Packets are handled one a ring cycle in their order on ``ring_in``. A read after a write returns the written value.
  A read of ``ERR_COUNT`` in the ring cycle in which a new count arrives from the core returns the new count.

Ring write during a crossing
  The write updates the ring's image at once and its acknowledge shows the new value. The crossing in progress
  carries the image captured before it, and the write is sent by the next crossing together with any later writes.
  A write at the very edge that starts a crossing is not in that crossing and is sent by the next. A read always
  returns the ring's image.

Several writes in a row
  The core side always loads a whole image as it stood at one ring edge, so a write never takes effect before an
  earlier one, and writes close together can take effect in the same ``core_clk`` cycle.

ERR_COUNT clear and an error in the same cycle
  The core applies the clear when the image carrying it arrives. An error in that ``core_clk`` cycle is counted
  after the clear. Counts captured before the clear was applied are dropped by the ring side, so a read after the
  clear never shows the old count again.

ERR_COUNT clear and a ring reset
  A clear written but not yet sent when the ring reset arrives is dropped, and the core keeps its count. A ring
  reset alone never clears the core's count.

Resets
~~~~~~

Issue in the first cycle of a core reset
  ``iss_ready`` is low from the first cycle in which the logic is in reset. An operation taken in the cycle before is
  dropped with the queue.

Issue at the end of a core reset
  ``iss_ready`` stays low until the edge given in `Reset timing`_. An operation offered in the first cycle with
  ``iss_ready`` high is taken.

Core reset during traffic
  Every queued and in-flight operation is dropped, with its load and store beats and any error not yet reported.
  ``lsu_link_up`` falls, so the load-store unit flushes its side. Ring packets are forwarded and answered as usual,
  and writes made during the reset are loaded by the core side afterwards. ``ERR_COUNT`` reads 0 from the time the
  ring side sees the core reset until the core side has loaded again.

Core reset during a crossing
  The core side returns to the reset values and keeps every unit awake until it loads again. The interrupted
  crossing completes after the reset, and the ring side sends again while the core's loaded flag is low, so the
  core ends with the ring's current values.

Ring reset during a crossing
  The crossing ends with the acknowledge low before a new capture is taken, because neither acknowledge
  synchronizer is reset. The ring side then sends its reset image, so the core ends with the reset values. Until
  that image arrives the core keeps its values or loads the image captured before the reset.

Both resets
  They may overlap in any order and release in any order. The core then ends with the reset values, because
  whichever side leaves reset last starts a crossing of the image.

Ring packet during a ring reset
  The packet is lost and ``ring_out_valid`` is low.

Credits at reset
  No credits are exchanged at reset. The cluster resets its store credits to 8 and its load buffer to empty, the
  load-store unit resets its load credits to 8 and its store buffer to empty, and neither sends until both link-ups
  are high. Both counts are 16 at 4 lanes. ``lsu_ld_credit`` is cleared one cycle before the logic behind it
  enters reset, so no credit pulse is sent for a beat that the reset then drops.

Errors
~~~~~~

Errors from several sources in one cycle
  All failing lanes are in the lane mask, the lowest lane's write-back error is named before a store error and a
  store error before a load error, and the overflow bit is set. A store element failing in both lanes in one cycle
  also sets the overflow bit.

Errors beyond the count
  ``ERR_COUNT`` stops at 0xFFFF until it is cleared.
