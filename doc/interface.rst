Interface
=========

This is what ``exu_cluster`` and ``exu_lane`` show at their ports and registers, at ``LANES`` = 2. Every input is
sampled at the rising edge of its clock and every output is driven from a register clocked by that edge. Inputs
other than the static ``scan_en`` are registered before any logic, except ``ring_in_valid`` and ``ring_in_data``.
Those pass an address compare and a 16-bit multiplexer into the ring node's output and register-image flops, so
that a packet is forwarded in one ring cycle. "Reset" is the value while the synchronized reset of the port's
domain is asserted. Cycle offsets count from dispatch in cycle D, as in :doc:`plan`.


Ports of exu_cluster
--------------------

==================== ===== ======= ======= ======= ====== ================================================================
Port                 Dir   Width   Clock   Edge    Reset  Meaning
==================== ===== ======= ======= ======= ====== ================================================================
core_clk             in    1               north          core clock, 938 ps
ring_clk             in    1               north          ring clock, 10 ns, asynchronous to ``core_clk``
core_rst_n           in    1       async   north          core reset, active low, at least 33 ``core_clk`` cycles
ring_rst_n           in    1       async   north          ring reset, active low, at least 5 ``ring_clk`` cycles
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
pm_pdn_req           out   4       core    north   0      bit ``u`` high while unit type ``u`` is asleep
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

The input and output delays are 375 ps for the issue and power-manager ports, 420 ps for the load-store ports, 5 ns
for the ring ports (against ``ring_clk``), 515 ps for the refill inputs and 470 ps for the refill outputs, each with a
minimum of 0. ``lsu_st_data`` and ``lsu_st_err`` are meaningful only with ``lsu_st_valid``. Bits [95:74] of
``iss_op`` are ignored.

``iss_idle`` is a register. It is high in cycle X+1 when, in X, the port register, the queue and the head are empty,
no divide is pending, no store beat is reserved or still being captured, and the last lane command (a divide
write-back included) went out in a cycle D with X at least ``D + OFS_ERR_LANE_OUT + NB + 1``. It therefore rises in
``D + 19`` at the earliest, after any error of the last operation has appeared on ``iss_err_valid``. It is low in
reset and during the register-file clear. Load beats may still sit in the load buffer while it is high.


Issue handshake
---------------

An operation is taken at the edge that ends a cycle in which ``iss_valid`` and ``iss_ready`` are both high. While
``iss_ready`` is low, ``iss_valid`` and ``iss_op`` are ignored. ``iss_ready`` is a register. It is low in reset and
during the register-file clear, and after that it is high in the next cycle whenever the port register, the head
register and the 8-entry queue together hold at most 6 operations. That leaves room for the two that can still
arrive after it falls.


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
[32:28]   vl           vector length, 1 to 16. 0 writes nothing but holds the unit for its ``NB`` cycles, and
                       values above 16 act as 16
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
set to 0.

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
appears in ``D + 11 + k``, a store element failure in ``D + 8 + k`` and a poisoned load completion in ``D + 6``.


Load and store links
--------------------

A load beat is taken in a cycle in which ``lsu_ld_valid``, ``lsu_peer_up`` and ``lsu_link_up`` are all high. The
load-store unit may send one beat for each credit it holds. It starts with 8 credits, and every cycle with
``lsu_ld_credit`` high returns one. ``lsu_ld_credit`` is high only while ``lsu_peer_up`` (as sampled by the cluster)
and ``lsu_link_up`` are high.

The cluster sends one store beat for each store credit it holds. It starts with 8, and every cycle with
``lsu_st_credit``, ``lsu_peer_up`` and ``lsu_link_up`` high returns one. While either link-up is low, the count is
held at 8 and no beat is sent. ``lsu_st_valid`` is high only while both link-ups are high.

Both link-ups are levels. The rules when one falls are given in :doc:`plan` for the cluster and in
:doc:`integration` for the load-store unit.


Ring registers
--------------

.. include:: plan.rst
   :start-after: .. ring-registers-start
   :end-before: .. ring-registers-end

A packet is taken in a cycle with ``ring_in_valid`` high and leaves on ``ring_out`` in the next ``ring_clk`` cycle.
A write takes effect at the edge that ends its cycle, and its acknowledge carries the new value. Once the core side
has loaded since its reset, the new value is in use by the sleep controller within 6 ``ring_clk`` and 5
``core_clk`` cycles of that edge (64.7 ns), and within 1 ``ring_clk`` and 5 ``core_clk`` cycles (14.7 ns) when no
crossing is in flight. ``ERR_COUNT`` reads 0 while the core side has not loaded the configuration since its reset,
and for about 10 ring cycles after a ring reset.


Reset timing
------------

Edges are counted on the reset's own clock, from the first edge that samples the reset port low (for assertion) or
high (for release) as edge 1. The edges are those seen in simulation. A synchronizer flop that goes metastable
can move any row by one edge.

==================================================== ==============================================
Event                                                Edge
==================================================== ==============================================
``iss_ready``, ``lsu_ld_credit``, ``lsu_link_up`` 0  from edge 4 of ``core_rst_n`` low
every other ``core_clk`` output at its reset value   from edge 5 of ``core_rst_n`` low
``iss_ready`` and ``lsu_link_up`` stay low           edges 1 to 36 after release
``iss_ready`` and ``lsu_link_up`` rise               within 4 edges after that (edge 40 in
                                                     simulation)
``ring_out_valid`` 0                                 from edge 5 of ``ring_rst_n`` low
packets may be dropped                               ring cycles 1 to 3 after release
packets handled                                      from ring cycle 4 after release
==================================================== ==============================================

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
writes zero to every word of its SRAMs. No command may arrive in that time.


Where requests meet
-------------------

Two writers to one bank
  Cannot happen. Every unit, load and divide write-back writes bank ``k`` at ``D + 8 + k``, the sequencer sends at
  most one command a cycle, and the register-file clear ends before ``iss_ready`` first rises. ``exu_lane`` asserts
  it.

Divide write-back and a dispatch
  The write-back command is sent only in a cycle in which the head is not dispatched, so the two never share a cycle.

Wake request and sleep decision
  A wake request for a unit type in the cycle of its sleep decision wins, and the unit stays awake. A wake request
  in the cycle after the decision wakes it again. The lanes miss one gated clock edge, and the wake bound counts
  from the request.

Sleep hint and dispatch to the same unit type
  A sleep hint carried by an operation for the same unit type takes effect. The unit cannot sleep before that
  operation is drained.

Ring write during a crossing
  The write updates the ring's image at once and its acknowledge shows the new value. The crossing in progress
  carries the image captured before it, and the write is sent by the next crossing together with any later writes.
  A write at the very edge that starts a crossing is not in that crossing and is sent by the next. A read always
  returns the ring's image.

ERR_COUNT clear and an error in the same cycle
  The core applies the clear when the image carrying it arrives. An error in that ``core_clk`` cycle is counted
  after the clear. Counts captured before the clear was applied are dropped by the ring side.

ERR_COUNT clear and a ring reset
  A clear written but not yet sent when the ring reset arrives is dropped, and the core keeps its count. A ring
  reset alone never clears the core's count.

Ring packet during a ring reset
  The packet is lost and ``ring_out_valid`` is low.

Credits at reset
  No credits are exchanged at reset. The cluster resets its store credits to 8 and its load buffer to empty, the
  load-store unit resets its load credits to 8 and its store buffer to empty, and neither sends until both link-ups
  are high. ``lsu_ld_credit`` is cleared one cycle before the logic behind it enters reset, so no credit pulse is sent
  for a beat that the reset then drops.

Credits at link-down
  While either link-up is low, credits and beats in both directions are ignored and the store credit count is held
  at 8. Load beats not claimed by a dispatched load are discarded. The load-store unit restores its own counts (see
  :doc:`integration`).

Load beat in the cycle that the peer goes down
  A beat is taken only with ``lsu_peer_up`` high in its own cycle. A beat taken in the cycle that the flush starts
  is discarded with the other unclaimed beats.

Issue in the first cycle of a core reset
  ``iss_ready`` is low from the first cycle in which the logic is in reset. An operation taken in the cycle before is
  dropped with the queue.

Issue in the last cycle of a core reset
  ``iss_ready`` stays low in the last cycle of reset and for 36 cycles after it. The first operation is taken in the
  cycle after ``iss_ready`` is first seen high.

Errors from several sources in one cycle
  All failing lanes are in the lane mask, the lowest lane's error is named, and the overflow bit is set.
