Integer units
=============

Each lane has three integer units: the ALU (``exu_alu``), the multiplier (``exu_mul``) and the divider
(``exu_div``). The ALU and the multiplier take one element a cycle and return it three register boundaries
later. The divider shares the multiplier's clock gate, buffers the lane's elements of a divide and works on
them one after another.

Every result leaves its unit with a predicted residue. The prediction is formed from the residues that the
register file stored with the operands, following the operation's own rule, and never by encoding the result.
The lane's write-back then encodes the result and compares. A unit also raises ``out_fault`` (``rd_fault`` in
the divider) when it re-encodes a source and finds a residue that differs from the stored one, or when one of
its internal checks fails. Write-back treats that flag as a mismatch.

Residue code
------------

A residue is that of the 32-bit word read as an unsigned number, modulo 63 and modulo 127, written here as a
pair (r63, r127). The residue of 2^32 is (4, 16), and we call it W. Its inverse is (16, 8). Because
2^6 is 1 modulo 63 and 2^7 is 1 modulo 127, multiplying a residue by a power of two is a rotation of its bits,
and the negative of a residue is its complement. The rules below follow the multi-residue ALU paper
(Medwed and Mangard, "Arithmetic Logic Units with High Error Detection Rates to Counteract Fault Attacks",
sections II and III) and the architecture plan (section "Register file and residue checks"). Because neither
modulus divides 2^32 - 1, every rule carries a wrap, borrow or sign term.

Interfaces
----------

The ALU and the multiplier use the lane's common unit interface. The ALU has no ``in_c`` ports.

================  ===  =====  ===========================================================
Port              Dir  Width  Meaning
================  ===  =====  ===========================================================
clk               in   1      the unit type's gated clock
rst_n             in   1      synchronous, active low
in_valid          in   1      an element in the operand register
in_func           in   5      ``F_*`` of the unit
in_a, in_a_res    in   32+13  ``vs2`` and its stored residue
in_b, in_b_res    in   32+13  ``vs1`` or the scalar, and its residue
in_c, in_c_res    in   32+13  ``vs3``, the multiply-add addend (multiplier only)
out_valid         out  1      ``in_valid`` two cycles later
out_data          out  32     result
out_res           out  13     predicted residue of ``out_data``
out_fault         out  1      a source or an internal check failed
================  ===  =====  ===========================================================

The divider has its own ports.

================  ===  ======  ==========================================================
Port              Dir  Width   Meaning
================  ===  ======  ==========================================================
clk, rst_n        in   1       as above, on the multiplier's clock gate
in_valid          in   1       one element a cycle, banks 0 to NB-1 in order
in_func           in   5       ``F_DIV``, ``F_DIVU``, ``F_REM``, ``F_REMU``
in_bank           in   BANK_W  bank of the element
in_a, in_a_res    in   32+13   dividend and its residue
in_b, in_b_res    in   32+13   divisor and its residue
rd_bank           in   BANK_W  bank read for write-back
rd_data           out  32      result of that bank (combinational)
rd_res            out  13      encoding of ``rd_data``
rd_fault          out  1       the result failed its check or a source failed
busy              out  1       an element is still being divided or checked
================  ===  ======  ==========================================================

ALU
---

Stage 1 holds one 33-bit adder that serves add, sub and every compare. For signed compares both operands are
extended by their sign bit, otherwise by 0, and the subtrahend is complemented with a carry-in of 1. Bit 32
of that adder is then the carry-out of add, the borrow of sub, and the decision a < b of a compare. The logic
unit, the shifter and a selection of the auxiliary word also sit in stage 1, and ``in_b`` is re-encoded and
compared with ``in_b_res``. Stage 2 encodes the auxiliary word and forms the prediction. ``out_*`` come
straight from the stage 2 registers.

=========  ========================================  ==========================================
Operation  Auxiliary word                            Predicted residue
=========  ========================================  ==========================================
add        none                                      r(a) + r(b) - c W, c the carry-out
sub        none                                      r(a) - r(b) + w W, w the borrow
and        a | b                                     r(a) + r(b) - r(a | b)
or         a & b                                     r(a) + r(b) - r(a & b)
xor        a & b                                     r(a) + r(b) - 2 r(a & b)
sll        h = a >> (32 - s), the bits shifted out   r(a) 2^s - r(h) W
srl        l = a mod 2^s, the bits shifted out       (r(a) - r(l)) 2^-s
sra        l as for srl                              (r(a) - r(l)) 2^-s + a[31] (W - W 2^-s)
min, max   d = a - b                                 r of the operand chosen
slt        d = a - b                                 (1, 1) if a < b, else (0, 0)
=========  ========================================  ==========================================

Here s is ``in_b[4:0]``. The logic rules hold because a + b = (a | b) + (a & b) and a ^ b = a + b - 2 (a & b)
as integers. The shifts follow from a 2^s = (a << s) + h 2^32, a = (a >> s) 2^s + l and, for a negative a,
from the ones that sra fills in.

Compares take their decision from bit 32 of the adder and check that subtraction in stage 2: the
residue of the auxiliary word d must equal r(a) - r(b) + w W, where the borrow w is bit 32 exclusive-or both
extension bits. The same bit selects the result and the stored residue that predicts it, so a wrong decision
either splits data from prediction or fails this check and raises ``out_fault``. Shifts rely on the check of
``in_b``, because the shift amount has no residue of its own in the rule.

Examples:

* 0xFFFFFFFF + 1: r(a) = (3, 15), r(b) = (1, 1), carry 1. The prediction is (3 + 1 - 4, 15 + 1 - 16) = (0, 0),
  the residue of the sum 0. Without the carry term it would be (4, 16).
* 1 - 2: borrow 1, so (1 - 1 + 4, 1 - 2 + 16) = (3, 15), the residue of 0xFFFFFFFF.
* 0xC0000001 << 1 = 0x80000002 with h = 1: (4 x 2 - 4, 13 x 2 - 16) = (4, 10).
* -8 >>> 1: r(0xFFFFFFF8) = (59, 8), l = 0. (59 x 32, 8 x 64) = (61, 4), plus (4 - 2, 16 - 8) gives (0, 12),
  the residue of 0xFFFFFFFC.
* max(5, 9): d = 0xFFFFFFFC with residue (0, 12), and r(5) - r(9) + W = (0, 12), so the borrow of 1 is
  confirmed. A decision stuck at "not less" returns 5 with the residue of 5, which write-back would accept,
  but the check then expects (59, 123) and raises ``out_fault``.

Multiplier
----------

The multiplier builds the full 64-bit product. Operand a is extended to 33 bits by its sign for mulh and
mulhsu, operand b for mulh, and both by 0 otherwise, so mul and macc always form the unsigned product. b is
recoded into 17 radix-4 Booth digits. Each partial product enters the tree with its sign bit inverted instead
of sign-extended, the negation bits ride in the free low positions of the next row, and one more row holds the
bias constant, the last negation bit and, for macc, the addend. Stage 1 compresses these 18 rows with carry-save
adders to four, stage 2 to two and adds them. Stage 2 registers the returned half and the other half of the
product, and the part of the prediction that depends only on the operands. After stage 2 the other half is
encoded and subtracted in one carry-save tree and the sum is rotated back, which is the only logic between the
stage 2 registers and ``out_res``.

Let P = H 2^32 + L be the 64-bit result and s_a, s_b the sign bits used for the extension.

===================  ==============================================================================
Operation            Predicted residue
===================  ==============================================================================
mul                  r(L) = r(a) r(b) - r(H) W
macc                 r(L) = r(a) r(b) + r(c) - r(H) W, where H is the high word of a b + c
mulh, mulhu, mulhsu  r(H) = W^-1 (r(a) r(b) - r(L)) - s_a r(b) - s_b r(a) + (s_a s_b + n) W
===================  ==============================================================================

For macc the carry-out of the addend lands in H, so its wrap term is part of r(H) W. The high-word rule comes
from (a - s_a 2^32)(b - s_b 2^32) = (H - n 2^32) 2^32 + L, where n is 1 when the signed product is negative.
n is taken from the operands (signs differ and neither is zero), not from the result.

All three sources of macc, and both of the other operations, are re-encoded in stage 1 and compared with their
stored residues. The case that needs this is a factor with residue (0, 0): for b = 8001 every product predicts
(0, 0) whatever a is, so a stored as 1 but read as 3 gives a wrong product with a consistent prediction, and
only the check of a reports it. The addend enters the prediction linearly, so its check finds nothing that
the prediction would miss on its own. It is kept so that every source is checked alike.

Examples:

* mul 0xFFFFFFFF x 0xFFFFFFFF: L = 1, H = 0xFFFFFFFE. (3 x 3 - 4 x 2, 15 x 15 - 16 x 14) gives (1, 1).
* mulh -1 x -1: the high word is 0 and L = 1. (9 - 1) x 16 = 2 and (98 - 1) x 8 = 14 modulo each, minus
  r(b) + r(a) = (6, 30), plus W once because both signs are set, gives (0, 0).
* macc 0xFFFFFFFF x 1 + 1: the sum is 2^32, so L = 0 and H = 1, and (3 + 1 - 4, 15 + 1 - 16) = (0, 0).

Divider
-------

The lane sends the NB elements of a divide in bank order, and the divider stores dividend and divisor with
their residues. From the cycle after bank 0, it divides one element every ``DIV_ELEM_CYCLES`` (34) cycles:

#. Setup: the source residues are checked, and the magnitudes ``|a|`` and ``|d|`` are formed.
#. 32 iterations of a restoring radix-2 loop on the magnitudes.
#. Finish: quotient and remainder get their signs back. The quotient is not negated when the divisor is
   zero, so the loop's all-ones quotient stands. Both results are encoded, and ``|rem| < |d|`` is compared.
#. Check, first half (overlapping the next element's setup): the result of the operation and its encoding
   replace the element's dividend in the buffer, and the check is prepared.
#. Check, second half: the outcome is written as the element's ``rd_fault``.

The check takes the signs again from the stored operands, not from the loop's flags, and works on the
results as they will be written. The residue of the magnitude of a word that is negative as a signed number
is W - r(word), because its magnitude is 2^32 minus the word. For ordinary operands it requires all of:

* ``r(|q|) r(|d|) + r(|rem|) = r(|a|)``, evaluated as ``r(|q|) r(|d|) = r(|a|) - r(|rem|)``
* ``|rem| < |d|``
* for signed forms, rem = 0 or its sign equals the sign of a, and q = 0 or its sign is the exclusive-or of
  the operand signs

Division by zero must give q = 0xFFFFFFFF and rem = a, and -2^31 / -1 must give q = 0x80000000 and rem = 0.
These are compared as constants instead. The loop gives the overflow result without a case of its own, since
``|a| / |d|`` = 2^31 remainder 0 and both signs are negative. ``rd_res`` is the encoding of the written result,
and ``rd_fault`` is set when the check failed or a source residue differed.

Examples:

* -7 / 2 gives q = -3 (0xFFFFFFFD) and rem = -1 (0xFFFFFFFF). On the words themselves
  r(q) r(d) + r(rem) = (5, 41) against r(a) = (60, 9), which would fail. On magnitudes ``r(|q|)`` = (3, 3),
  ``r(|rem|)`` = (1, 1) and ``r(|a|)`` = (7, 7), and 3 x 2 + 1 = 7 for both moduli.
* -2^31 / -1: the loop returns 0x80000000 and 0, the constants are matched, and the sign rule, which would
  expect a positive quotient, is not applied.
* 5 / 0: q = 0xFFFFFFFF, rem = 5, checked as constants. The range rule ``|rem| < |d|`` cannot hold here.

Timing of a divide
^^^^^^^^^^^^^^^^^^

Let bank 0 arrive in cycle X. Element k is set up in cycle X + 1 + 34k, and its ``rd_fault`` is written at the
end of cycle X + 36 + 34k, so its results can be read from cycle X + 37 + 34k. The lane reads bank k in cycle
X + ``DIV_WB_MIN`` + 2 + k, so every bank is ready when

    ``DIV_WB_MIN`` >= 33 NB + 2

which is 266 cycles at two lanes (NB = 8) and 134 at four (NB = 4). The package value, 34 NB + 4, is 276 at
two lanes and leaves NB + 2 = 10 cycles. ``busy``
is high from cycle X + 1 until the cycle in which the last ``rd_fault`` is written. Results stay in the buffer
until bank 0 of the next divide overwrites the first of them, at the end of the cycle in which it arrives. A
burst that arrives while ``busy`` is high is reported by an assertion.

Limits
------

* A divisor whose residue is (0, 0), any multiple of 8001, multiplies every quotient residue to 0, so the
  residue relation does not see a wrong quotient there. The range and sign rules still apply.
* Faults in the function decode, which select another operation with a consistent prediction, are outside
  the code, as in every residue-checked unit.
* An error that is a multiple of 8001 leaves both residues unchanged and is not seen by any check.

Verification
------------

Each unit has a self-checking testbench in ``tb/unit`` that prints its totals as "N passed, M failed" and ends
with a fatal error on any failure. The testbenches compute results and residues with the simulator's own
arithmetic.

* ALU: every function on twelve corner pairs in both orders, every shift amount on both signs, and 150,000
  random operations with idle cycles. Faults are injected by forcing bit 32 of the adder to the wrong
  value in 600 compares (min, max, minu, maxu, slt, sltu) and 200 adds and subs, and by flipping one data bit
  of a source in 2,800 operations and in the b = 8001 case.
* Multiplier: every function on 100 corner pairs, 150,000 random operations, 1,000 flipped bits of the 64-bit
  product, 200 flipped product signs on mulh and mulhsu, 1,500 flipped source bits, the b = 8001 case in both
  operand orders, and a flipped addend bit that must raise ``out_fault`` itself.
* Divider: 24 directed pairs (signs, division by zero, overflow) under all four functions, 1,200 random
  divides, 160 flipped source bits, the b = 8001 case, and 480 forced faults in every element: the quotient
  and remainder negation, the division-by-zero selection, the setup's dividend sign, one quotient bit of the
  loop and one bit of the finished quotient. Every bank is read in every cycle from X + 33 NB + 4 + k until the
  next divide, which starts two cycles after the last read, with the read distance alternating between
  33 NB + 2 and ``DIV_WB_MIN``. The reads of one cycle are spaced 4/NB ns apart in the low half of the clock,
  and the testbench fails a divide in which any cycle of that window was not read. It measures the distance
  at which each bank becomes readable and requires it to be exactly 33 NB + 2.
