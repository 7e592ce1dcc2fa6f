FP32 units
==========

Every lane contains one FP32 adder (``exu_fadd``) and one FP32 multiplier
(``exu_fmul``). The adder executes fadd, fsub, fmin, fmax, feq, flt and fle,
the multiplier executes fmul. Both take one element a cycle and predict the
residue of their result word, so that the lane's write-back stage can check
the result like any other unit's. Helper modules carry the prefix ``exu_fp_``:

=========================== ===================================================
Module                      Function
=========================== ===================================================
``exu_fp_mod_rows``         carry-save reduction of a field to two rows modulo
                            63 or 127
``exu_fp_mod_tree``         residue of a field (the rows plus one
                            end-around-carry add)
``exu_fp_residue``          both residues of a field
``exu_fp_res_sum``          sum of several residues in one tree
``exu_fp_res_check``        a field against a sum of residues, without a
                            carry-propagate add
``exu_fp_borrow_check``     residue check of a subtraction and its borrow
``exu_fp_operand_check``    an operand's stored residue and class decisions
``exu_fp_lzc``              leading-zero count
=========================== ===================================================

Interface
---------

Both units use the common unit interface of the lane. There is no third
operand.

============== ===== ====== ===================================================
Port           Dir   Width  Meaning
============== ===== ====== ===================================================
``clk``        in    1      the unit type's gated clock
``rst_n``      in    1      synchronous, active low, clears the valid pipeline
``in_valid``   in    1      an element is in the operand register
``in_func``    in    5      ``F_FADD`` .. ``F_FLE`` or ``F_FMUL``
``in_a``       in    32     vs2
``in_a_res``   in    13     stored residue of vs2
``in_b``       in    32     vs1 or the scalar
``in_b_res``   in    13     stored residue of vs1 or the scalar
``out_valid``  out   1      ``in_valid`` two cycles later
``out_data``   out   32     result word
``out_res``    out   13     predicted residue of ``out_data``
``out_fault``  out   1      an operand or internal check failed (valid only
                            with ``out_valid``, else 0)
============== ===== ====== ===================================================

The outputs are combinational from the second internal register, so there
are exactly three register boundaries from the operand register to the
lane's write-back register (``LAT_UNIT``). Only the valid bits are reset.
A function code that the unit does not execute gives the word 0 with
residue 0.

Pipeline
--------

============ ======================================== ========================================
Segment      ``exu_fadd``                             ``exu_fmul``
============ ======================================== ========================================
operand to   classify and check both operands,        classify and check both operands,
stage 1      compare magnitudes, pick the larger      Booth radix-4 rows and a carry-save
             operand x, align the smaller y, finish   tree down to two rows, both exponent
             compares and min/max                     sums, significand residues
stage 1 to   add or subtract, count leading zeros,    48-bit carry-propagate add, product
stage 2      sum residue, check the magnitude         residue, pick the 24-bit window and
             compares                                 the exponent sum by the top bit
stage 2 to   normalize, round, overflow and flush,    round, overflow and flush, special
outputs      special results, output checks           results, output checks
============ ======================================== ========================================

Number format
-------------

The units implement IEEE 754 binary32 with round to nearest, ties to even,
as the only rounding mode. No exception flags are kept. An operand with a
zero exponent field (zero or subnormal) is taken as zero of the same sign.

Underflow is decided after rounding with an unbounded exponent range. The
exact result is rounded to 24 significant bits as if the exponent had no
lower limit, and if the rounded magnitude is below 2^-126 the result is a
zero with the sign of the exact result. For example, in fmul
``0x3F7FFFFF * 0x00800000`` is 2^-126 * (1 - 2^-24), exact in 24 bits but
below 2^-126, so it is flushed to +0. ``0x3F7FFFFF * 0x00800001`` is
2^-126 * (1 + 2^-24 - 2^-47), which rounds to 2^-126 and gives
``0x00800000``. A product just below 2^-126 that rounds up to 2^-126 is
therefore normal.
A rounded result of 2^128 or more becomes infinity.

Special cases, in priority order:

* A NaN operand, inf - inf (fadd, fsub) and inf * 0 (fmul) give the
  canonical NaN ``0x7FC00000``. Signalling and quiet NaNs are not told apart.
* An infinite operand gives infinity with that operand's sign (fadd), or with
  the product sign (fmul).
* fadd and fsub of two zeros, or an exact cancellation, give +0, except that
  two negative zeros give -0.
* fmin and fmax of one NaN return the other operand (flushed if subnormal),
  of two NaNs the canonical NaN. -0 counts as less than +0, so
  fmin(-0, +0) = -0 and fmax(-0, +0) = +0. The returned word is the flushed
  operand, never a recomputed value.
* feq, flt (vs2 < vs1) and fle write 1 or 0, and 0 whenever either operand is
  a NaN. The zeros compare equal.

Residue prediction
------------------

A residue r(x) is the pair (x mod 63, x mod 127) of the 32-bit result word
read as unsigned, as in the reference documents (the multi-residue ALU
paper, "Arithmetic Logic Units with High Error Detection Rates to Counteract
Fault Attacks", sections II and III, and the architecture plan, section
"Register file and residue checks"). Two identities do most of the work.
Because 2^6 = 1 mod 63 and 2^7 = 1 mod 127, multiplying a residue by 2^k is a
rotation by k mod 6 and k mod 7 bits (``res_rotate`` and ``res_shift`` in
``exu_pkg``), and every power of two has an inverse, so a right shift is a
rotation the other way once the bits shifted out are accounted for. Encoders
use the same identity: a field is cut into 6- and 7-bit rows, which
end-around-carry adders reduce.

The prediction starts from the stored residues, never from a fresh encoding
of the operand. The fields of an operand with sign s and exponent field E
follow from its stored residue:

* r(magnitude) = r(word) - s * r(2^31)
* r(fraction) = r(magnitude) - r(E) * 2^23, with r(E) encoded from the field
* r(significand) = r(fraction) + r(2^23)

Only small fields (sign, exponent, the dropped bits, shift counts) are
encoded from the data path. These are the auxiliary values of the paper. A
result word is then assembled as

  word = s * 2^31 + (E0 - 1) * 2^23 + M

where M is the rounded significand including the hidden bit and E0 is the
biased exponent before rounding. A rounding carry makes M = 2^24 and moves
into the exponent field by itself, so the prediction needs no carry term.

Multiplier
~~~~~~~~~~

1. r(P) = r(ma) * r(mb) for the 48-bit significand product P.
2. With top = P[47], the kept window is P[47:24] or P[46:23], and the 24-bit
   dropped field D is P[23:0] or P[22:0] followed by a 0. Then
   r(kept) = (r(P) * 2^(1-top) - r(D)) * 2^-24, where r(D) is encoded.
3. M = kept + inc, so r(M) = r(kept) + inc.
4. E0 = Ea + Eb - 127 + top. The unit carries U = E0 + 512 so that compares
   are unsigned, with r(U) = r(Ea) + r(Eb) + r(385) + top.
5. r(word) = s * r(2^31) + (r(U) - r(513)) * 2^23 + r(M), where
   s = sa xor sb.

Example: ``0x3F800001 * 0x3FC00000`` (1 + 2^-23 times 1.5). The stored
residues are (33, 1) and (48, 2), and both exponent fields are 127, with
residue (1, 0). Then r(fa) = (1, 1), r(ma) = (33, 5), r(mb) = (48, 6) and
r(P) = (33 * 48 mod 63, 5 * 6 mod 127) = (9, 30). The product is
P = ``0x600000C00000``, so top = 0, kept = ``0xC00001`` and D = ``0x800000``,
exactly half: a tie with an odd kept, so inc = 1. The rule gives
r(kept) = ((18, 60) - (32, 4)) * 2^-24 = (49, 7), which matches
``0xC00001``. U = 127 + 127 + 385 = 639 with r(U) = (9, 4), and the word is
``0x3FC00002`` with predicted residue (50, 4), equal to its encoding.

Adder
~~~~~

1. x is the operand of larger magnitude and y the other, with significands
   mx and my (0 for a zero or subnormal operand). Eff_sub is set when the
   signs differ after the fsub flip of vs1.
2. The addend is y_field = my * 8, shifted right by the alignment distance d
   (at most 31). The dropped part Dy = y_field mod 2^d is kept for its
   residue, and the sticky bit is its OR. The adder sees A = mx * 16 and
   B = 2 * (y_field >> d) + sticky, so
   r(B) = (r(y_field) - r(Dy)) * 2^(1-d) + sticky and
   r(S) = r(A) +/- r(B) for the 29-bit sum S (which is never negative,
   because x is the larger operand).
3. The leading-zero count L shifts S so that its leading one is bit 28
   (T = S << L). kept = T[28:5], so r(kept) = (r(S) * 2^L - T[4:0]) * 2^-5,
   with the five round bits as their own residue.
4. inc is set when T[4:0] + T[5] > 16, and r(M) = r(kept) + inc.
5. U = Ex + 513 - L and r(U) = r(Ex) + r(513) - L, and the word follows as
   for the multiplier, with the sign of x.

Example: ``0x40490FDB + 0xBF800000`` (pi - 1). The stored residues are
(62, 37) and (34, 8). Since ``|a| > |b|``, x = a, d = 128 - 127 = 1 and eff_sub is
set. y_field = ``0x4000000``, nothing nonzero is dropped, and
B = ``0x4000000`` with r(B) = (4, 32). A = ``0xC90FDB0``, r(A) = (39, 84),
so r(S) = (35, 52) for S = ``0x890FDB0``. L = 1, T = ``0x1121FB60``,
kept = ``0x890FDB`` and the round bits are 0, so inc = 0 and
r(kept) = (7, 104) * 2^-5 = (14, 35). U = 128 + 513 - 1 = 640 and the
word is ``0x40090FDB`` with predicted residue (46, 35).

Example of the dropped part: with d = 24 and my = ``0xC00001``,
y_field = ``0x6000008``, the kept part is 6 and Dy = 8, so sticky = 1 and
B = 13. The rule gives r(B) = ((14, 56) - (8, 8)) * 2^-23 + 1 = (13, 13).

Compares, fmin and fmax return an operand word, a constant or 0 and 1, and
their residue is the stored residue of that operand, the constant's residue,
or 0 and 1.

Decisions
~~~~~~~~~

Every decision is the borrow of a subtraction whose difference is encoded
again (``exu_fp_borrow_check``). With
difference = minuend - subtrahend - borrow_in + borrow * 2^w, the check
requires

  r(difference) = r(minuend) - r(subtrahend) - borrow_in + borrow * r(2^w)

and sets ``out_fault`` otherwise. The borrow that enters the right-hand side
is the one the data path uses, so a flipped decision always shows, because
r(2^w) is never 0. The check shares no logic with the subtractor.

Checks are built so that no carry-propagate add sits in series with the
encoder. The complement of a residue is its negative modulo 2^n - 1, so the
right-hand terms join the difference's carry-save rows complemented, and the
two rows left must sum to 0 (``exu_fp_res_check``). Two n-bit rows x and y
do that exactly when y = ~x, or both are 0, or both are all ones. Sums of
residues in the prediction are formed the same way, in one tree with a single
end-around-carry add (``exu_fp_res_sum``), with the latest terms entering
last.

============================ ==================================== ===========================
Decision                     Subtraction                          Used by
============================ ==================================== ===========================
operand zero                 E - 1 (borrow: E = 0)                flush, specials, min/max
operand finite               E - 255 (borrow: E < 255)            NaN and infinity
fraction zero                F - 1 (borrow: F = 0)                NaN against infinity
magnitude less (fadd)        abs(a) - abs(b), residues from the   swap, compares, min/max
                             stored ones
magnitude less or equal      abs(a) - abs(b) - 1                  compares, min/max
(fadd)
alignment saturate (fadd)    31 - d, with r(d) = r(Ex) - r(Ey)    alignment shift
rounding increment           16 - T[4:0] - T[5] (fadd),           inc
                             2^23 - D - kept[0] (fmul)
overflow                     U - 766 - !carry (borrow: no         infinity
                             overflow)
flush                        U - 512 - !carry (borrow: flush)     signed zero
============================ ==================================== ===========================

Example: for pi - 1, abs(a) - abs(b) = ``0x40490FDB`` - ``0x3F800000`` =
``0xC90FDB`` with no borrow. The magnitude residues are (62, 37) and
(34, 8) - r(2^31) = (32, 0), and the difference encodes to (30, 37), so
delta = (30 - 62 + 32, 37 - 37 + 0) = (0, 0), which allows only borrow 0. A
stuck borrow of 1 would need delta = r(2^31) = (2, 8), so the check fires.

The operand zero and fraction zero decisions are checked together with the
operand's stored residue (``exu_fp_operand_check``). The word is encoded
with its exponent and fraction fields replaced by the two differences, which
is word - 2^23 - 1, plus 2^31 when E = 0 and 2^23 when F = 0. One 32-bit
encoder therefore checks the stored residue and both borrows. For example,
``0x3F800000`` has F = 0, so the encoded word is ``0x3F7FFFFF``, which is the
word minus 1, and its residue must equal r(word) - 1. The finite decision
keeps a small 8-bit check against r(E).

The magnitude less check of the adder runs one stage after the compare, on
the registered difference, against r(abs(a)) - r(abs(b)) registered beside
it. The less-or-equal comparator is checked against the checked difference
instead of a second encoder: a <= b must equal (a < b) or (difference = 0).
The carry used by the overflow and flush decisions is taken as
inc AND (kept all ones), not from the rounding adder, and the adder's real
carry out is compared with it.

Other checks
~~~~~~~~~~~~

* Both units check both operands against their stored residues, as part of
  the class decisions above.
* The adder encodes its 29-bit normalized sum again and compares it with
  r(S) * 2^L. The multiplier encodes the kept and dropped bits together
  (48 bits) and compares them with r(P) * 2^(1-top). Without this a fault in
  the product, the sum or the normalization would be hidden whenever a
  special result (infinity, zero) replaces the word.
* The kept significand must have its leading bit set, unless the adder's sum
  is zero. This catches a normalization shift that is too small, where the
  residue alone cannot tell, because the word and its residue would agree.
* A zero sum in the adder must have a zero predicted residue.
* The adder's alignment shift, when below 32, must equal r(Ex) - r(Ey), and
  be 31 when saturated. This catches a shift that moves the whole addend out,
  because then the kept part and its predicted residue are both zero.

``out_fault`` is the OR of every check, carried through the stages and gated
by ``out_valid``. The write-back treats it as a mismatch.

Known limits
~~~~~~~~~~~~

* The sticky bit of the alignment is an auxiliary value of the prediction
  and is not checked. A fault on it can change the last place of a sum
  without being seen.
* The logic that combines checked decisions into a select (for example
  NaN = not finite and not fraction zero) has no check of its own. This
  includes the selects by the rounding carry of the adder's overflow and
  flush differences, which are formed for both borrow-in values.
* The second borrows are logically equal to the borrows in a fault-free
  circuit. Synthesis must not merge them, which a flow that proves such
  equalities could do.

Verification
------------

The unit testbenches ``tb/unit/exu_fadd_tb.sv`` and ``tb/unit/exu_fmul_tb.sv``
run in Verilator. Each compares every result with a bit-exact model written
in integer arithmetic inside the testbench (the adder model aligns in a
frame with 38 guard bits, a different structure from the RTL). It also
compares ``out_res`` with the residue of ``out_data`` computed by division,
and expects ``out_fault`` low. Operands are generated by a fixed xorshift
generator, in back-to-back streams with idle gaps. The run fails if any
corner class below is never reached:

* fadd: RNE ties, carries into the exponent, overflow, flush, subnormal
  inputs, -0 + -0 and +0 + -0, infinities, NaNs, exact cancellation,
  exponent differences above 26, inf - inf, min and max with one and two
  NaNs, min and max of zeros of both signs, and compares that are true.
* fmul: RNE ties, carries into the exponent, overflow, flush, a product
  rounded up to 2^-126, subnormal inputs, zeros, infinities, NaNs and
  inf * 0.

The fault part runs 400 single operations per target, forcing the named net
to its inverse (a bit of it for the multi-bit nets) in the cycle where that
net is live. A fault counts as seen when ``out_fault`` is high or
``out_res`` differs from the residue of ``out_data``. For every decision, the
sum and product bits and the checked operands, every injection must be seen.
For the adder's normalization shift and a bit of vs1, a fault may be missed
only where it leaves the result unchanged (a shift of a zero sum, a bit of a
flushed operand), and any missed fault that changes the result fails the
run. The testbenches print a line like ``56237 passed, 0 failed`` and stop
with ``$fatal`` on a failure.

Both units also pass ``verilator --lint-only -Wall``, where only unused
constants of ``exu_pkg`` are reported.

Trial synthesis
---------------

Each unit was synthesized alone with the SS RVT and LVT libraries at
938 ps, 28 ps setup uncertainty, 60 ps input delay and 100 ps output delay
(the lane's write-back select), and timed with a 5% late derate and no
wires. The target is 60 ps of slack in every segment, which leaves the lane
about 160 ps after ``out_*`` for its write-back select. These are estimates
from one run, before layout.

============ ====== ========= ============= ============= =============
Unit         Cells  Registers Stage 1 slack Stage 2 slack Output slack
============ ====== ========= ============= ============= =============
``exu_fadd`` 4372   352       +13 ps        +62 ps        +177 ps
``exu_fmul`` 3976   259       +59 ps        +76 ps        +176 ps
============ ====== ========= ============= ============= =============

The first trial had 6135 and 5393 cells and missed by up to 182 ps, mostly
because each residue check was an encoder, a chain of modulo adders and a
compare in series. Merging the operand and class checks, testing the
carry-save rows for zero and summing residues in single trees removed both
the delay and about 3200 cells a lane.

The adder's first stage is still short of the target. Its worst path is the
23-bit fraction decrement in front of the operand check's encoder. The
synthesis estimate, which adds wires and port buffers, puts the adder's
latest path in the output segment (``s2_lead`` to ``out_fault``) and misses
by 5 ps, and while that holds the first stage is built for area. Timing is
not closed for the adder.
