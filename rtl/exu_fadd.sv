// FP32 adder, compare and min/max unit with residue prediction. The first stage
// classifies the operands, orders them by flushed magnitude and aligns the
// smaller significand, the second stage adds and counts leading zeros, and the
// output segment normalizes, rounds to nearest even and selects special results.
// Compares and min/max finish in the first stage. Every decision is the borrow
// of a subtraction whose difference is checked against residues, and the result
// residue is predicted from the stored operand residues through the datapath.
module exu_fadd
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [4:0]  in_func,
  input  logic [31:0] in_a,
  input  res_t        in_a_res,
  input  logic [31:0] in_b,
  input  res_t        in_b_res,
  output logic        out_valid,
  output logic [31:0] out_data,
  output res_t        out_res,
  output logic        out_fault
);

  localparam res_t RES_ZERO = '0;
  localparam res_t RES_ONE = res_of(32'd1);
  localparam res_t RES_HIDDEN = res_of(32'h0080_0000);
  localparam res_t RES_SIGN = res_of(32'h8000_0000);
  localparam res_t RES_HIDDEN_LESS_SIGN = res_sub(RES_HIDDEN, RES_SIGN);
  localparam res_t RES_NAN = res_of(32'h7FC0_0000);
  localparam res_t RES_INF = res_of(32'h7F80_0000);
  localparam res_t RES_NEG_INF = res_of(32'hFF80_0000);
  localparam res_t RES_SHIFT_MAX = res_of(32'd31);
  localparam res_t RES_HALF = res_of(32'd16);

  // Exponents travel as E + 512 so that compares are unsigned
  localparam logic [9:0] EXP_OVERFLOW = 10'd766;
  localparam logic [9:0] EXP_UNDERFLOW = 10'd512;
  localparam res_t RES_EXP_OVERFLOW = res_of(32'd766);
  localparam res_t RES_EXP_UNDERFLOW = res_of(32'd512);
  localparam logic [9:0] EXP_FIELD_OFFSET = 10'd513;
  localparam res_t RES_EXP_FIELD_OFFSET = res_of(32'd513);

  // Negation modulo 2^n - 1 is the complement
  function automatic res_t negate_if(input res_t x, input logic negate);
    return '{r127: x.r127 ^ {7{negate}}, r63: x.r63 ^ {6{negate}}};
  endfunction

  // Operation
  logic op_add;
  logic op_pick;
  logic subtract;

  assign op_add = (in_func == F_FADD) | (in_func == F_FSUB);
  assign op_pick = (in_func == F_FMIN) | (in_func == F_FMAX) | (in_func == F_FEQ) | (in_func == F_FLT) | (in_func == F_FLE);
  assign subtract = (in_func == F_FSUB);

  // Operand fields
  logic sign_a;
  logic sign_b;
  logic sign_b_add;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;

  assign sign_a = in_a[31];
  assign exp_a = in_a[30:23];
  assign frac_a = in_a[22:0];
  assign sign_b = in_b[31];
  assign sign_b_add = in_b[31] ^ subtract;
  assign exp_b = in_b[30:23];
  assign frac_b = in_b[22:0];

  // Exponent residues are encoded, the other field residues follow from the stored ones
  res_t exp_a_res;
  res_t exp_b_res;
  res_t mant_a_res;
  res_t mant_b_res;
  res_t magnitude_difference_res;

  assign exp_a_res = res_of(32'(exp_a));
  assign exp_b_res = res_of(32'(exp_b));

  exu_fp_res_sum #(.TERMS(3)) u_mant_a_res (
    .terms({in_a_res, sign_a ? RES_HIDDEN_LESS_SIGN : RES_HIDDEN, res_t'(~res_shift(exp_a_res, 23))}),
    .sum(mant_a_res)
  );

  exu_fp_res_sum #(.TERMS(3)) u_mant_b_res (
    .terms({in_b_res, sign_b ? RES_HIDDEN_LESS_SIGN : RES_HIDDEN, res_t'(~res_shift(exp_b_res, 23))}),
    .sum(mant_b_res)
  );

  always_comb begin
    case ({sign_a, sign_b})
      2'b10: magnitude_difference_res = res_sub(res_sub(in_a_res, in_b_res), RES_SIGN);
      2'b01: magnitude_difference_res = res_add(res_sub(in_a_res, in_b_res), RES_SIGN);
      default: magnitude_difference_res = res_sub(in_a_res, in_b_res);
    endcase
  end

  // Operand classes
  logic [8:0] exp_a_down;
  logic [8:0] exp_a_up;
  logic [23:0] frac_a_down;
  logic [8:0] exp_b_down;
  logic [8:0] exp_b_up;
  logic [23:0] frac_b_down;
  logic a_zero;
  logic a_finite;
  logic a_frac_zero;
  logic b_zero;
  logic b_finite;
  logic b_frac_zero;
  logic a_fault;
  logic b_fault;

  assign exp_a_down = {1'b0, exp_a} - 9'd1;
  assign exp_a_up = {1'b0, exp_a} + 9'd1;
  assign frac_a_down = {1'b0, frac_a} - 24'd1;
  assign exp_b_down = {1'b0, exp_b} - 9'd1;
  assign exp_b_up = {1'b0, exp_b} + 9'd1;
  assign frac_b_down = {1'b0, frac_b} - 24'd1;
  assign a_zero = exp_a_down[8];
  assign a_finite = ~exp_a_up[8];
  assign a_frac_zero = frac_a_down[23];
  assign b_zero = exp_b_down[8];
  assign b_finite = ~exp_b_up[8];
  assign b_frac_zero = frac_b_down[23];

  exu_fp_operand_check u_a_check (
    .sign(sign_a),
    .word_res(in_a_res),
    .exp_res(exp_a_res),
    .exp_down(exp_a_down[7:0]),
    .frac_down(frac_a_down[22:0]),
    .exp_up(exp_a_up[7:0]),
    .zero(a_zero),
    .frac_zero(a_frac_zero),
    .finite(a_finite),
    .fault(a_fault)
  );

  exu_fp_operand_check u_b_check (
    .sign(sign_b),
    .word_res(in_b_res),
    .exp_res(exp_b_res),
    .exp_down(exp_b_down[7:0]),
    .frac_down(frac_b_down[22:0]),
    .exp_up(exp_b_up[7:0]),
    .zero(b_zero),
    .frac_zero(b_frac_zero),
    .finite(b_finite),
    .fault(b_fault)
  );

  // Magnitude order. Flushing is not needed here, because a subnormal is below
  // every normal number and two flushed operands are handled as both_zero.
  logic [31:0] less_wide;
  logic less;
  logic less_equal;

  assign less_wide = {1'b0, in_a[30:0]} - {1'b0, in_b[30:0]};
  assign less = less_wide[31];
  assign less_equal = (in_a[30:0] <= in_b[30:0]);

  // Compares and min/max
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic both_zero;
  logic a_below;
  logic b_below;
  logic equal;
  logic [31:0] word_a;
  logic [31:0] word_b;
  res_t word_a_res;
  res_t word_b_res;
  logic [31:0] pick_data;
  res_t pick_res;

  assign a_nan = ~a_finite & ~a_frac_zero;
  assign b_nan = ~b_finite & ~b_frac_zero;
  assign a_inf = ~a_finite & a_frac_zero;
  assign b_inf = ~b_finite & b_frac_zero;
  assign both_zero = a_zero & b_zero;

  // Signed order with -0 below +0, as min and max need it
  assign a_below = (sign_a & ~sign_b) | (~sign_a & ~sign_b & less) | (sign_a & sign_b & ~less_equal);
  assign b_below = (sign_b & ~sign_a) | (~sign_a & ~sign_b & ~less_equal) | (sign_a & sign_b & less);
  assign equal = both_zero | ((sign_a == sign_b) & less_equal & ~less);

  assign word_a = a_zero ? {sign_a, 31'd0} : in_a;
  assign word_b = b_zero ? {sign_b, 31'd0} : in_b;
  assign word_a_res = a_zero ? (sign_a ? RES_SIGN : RES_ZERO) : in_a_res;
  assign word_b_res = b_zero ? (sign_b ? RES_SIGN : RES_ZERO) : in_b_res;

  always_comb begin
    logic compare_true;
    logic take_a;
    compare_true = 1'b0;
    take_a = 1'b0;
    pick_data = '0;
    pick_res = RES_ZERO;
    case (in_func)
      F_FEQ: compare_true = ~a_nan & ~b_nan & equal;
      F_FLT: compare_true = ~a_nan & ~b_nan & ~both_zero & a_below;
      F_FLE: compare_true = ~a_nan & ~b_nan & (a_below | equal);
      default: compare_true = 1'b0;
    endcase
    if ((in_func == F_FMIN) || (in_func == F_FMAX)) begin
      take_a = b_nan | (~a_nan & ((in_func == F_FMIN) ? a_below : b_below));
      if (a_nan & b_nan) begin
        pick_data = 32'h7FC0_0000;
        pick_res = RES_NAN;
      end else if (take_a) begin
        pick_data = word_a;
        pick_res = word_a_res;
      end else begin
        pick_data = word_b;
        pick_res = word_b_res;
      end
    end else begin
      pick_data = {31'd0, compare_true};
      pick_res = compare_true ? RES_ONE : RES_ZERO;
    end
  end

  // Special sums
  logic result_nan;
  logic result_inf;
  logic inf_sign;
  logic zero_sign;

  assign result_nan = a_nan | b_nan | (a_inf & b_inf & (sign_a ^ sign_b_add));
  assign result_inf = ~result_nan & (a_inf | b_inf);
  assign inf_sign = a_inf ? sign_a : sign_b_add;
  assign zero_sign = sign_a & sign_b_add;

  // Larger operand x, smaller y
  logic sign_x;
  logic [7:0] exp_x;
  logic [23:0] mant_x;
  logic [23:0] mant_y;
  res_t exp_x_res;
  res_t mant_x_res;
  res_t mant_y_res;

  assign sign_x = less ? sign_b_add : sign_a;
  assign exp_x = less ? exp_b : exp_a;
  assign mant_x = less ? (b_zero ? 24'd0 : {1'b1, frac_b}) : (a_zero ? 24'd0 : {1'b1, frac_a});
  assign mant_y = less ? (a_zero ? 24'd0 : {1'b1, frac_a}) : (b_zero ? 24'd0 : {1'b1, frac_b});
  assign exp_x_res = less ? exp_b_res : exp_a_res;
  assign mant_x_res = less ? (b_zero ? RES_ZERO : mant_b_res) : (a_zero ? RES_ZERO : mant_a_res);
  assign mant_y_res = less ? (a_zero ? RES_ZERO : mant_a_res) : (b_zero ? RES_ZERO : mant_b_res);

  // Alignment distance, saturated at 31; both orders are computed beside the compare
  logic [7:0] distance_ab;
  logic [7:0] distance_ba;
  res_t distance_ab_res;
  res_t distance_ba_res;
  logic [8:0] saturate_ab_wide;
  logic [8:0] saturate_ba_wide;
  logic saturate_ab;
  logic [7:0] saturate_difference;
  res_t saturate_base_res;
  logic saturate_ba;
  logic [4:0] distance;
  res_t distance_res;
  logic saturate;
  logic saturate_fault;
  logic [4:0] align_shift;
  logic align_fault;

  assign distance_ab = exp_a - exp_b;
  assign distance_ba = exp_b - exp_a;
  assign distance_ab_res = res_sub(exp_a_res, exp_b_res);
  assign distance_ba_res = res_sub(exp_b_res, exp_a_res);
  assign saturate_ab_wide = 9'd31 - {1'b0, distance_ab};
  assign saturate_ba_wide = 9'd31 - {1'b0, distance_ba};

  assign distance = less ? distance_ba[4:0] : distance_ab[4:0];
  assign distance_res = less ? distance_ba_res : distance_ab_res;
  assign saturate_ab = saturate_ab_wide[8];
  assign saturate_ba = saturate_ba_wide[8];

  assign saturate = less ? saturate_ba : saturate_ab;

  // A process, because Verilator 5.046 missed updates of the continuous form
  // once the testbench had forces on both saturate and align_shift
  always_comb begin
    if (saturate) begin
      align_shift = 5'd31;
    end else begin
      align_shift = distance;
    end
  end

  assign saturate_difference = less ? saturate_ba_wide[7:0] : saturate_ab_wide[7:0];
  assign saturate_base_res = less ? distance_ab_res : distance_ba_res;

  // 31 - d, where -r(d) is the residue of the other order
  exu_fp_borrow_check #(
    .WIDTH(8),
    .OFFSET(RES_SHIFT_MAX)
  ) u_saturate (
    .difference(saturate_difference),
    .borrow(saturate),
    .borrow_in(1'b0),
    .base_res(saturate_base_res),
    .fault(saturate_fault)
  );

  // Below 32 the shift equals its own residue, so it is compared with the
  // exponent residues; this catches a shift that moves everything out, which
  // the sum residue alone cannot see
  assign align_fault = saturate ? (align_shift != 5'd31) : (({1'b0, align_shift} != distance_res.r63) | ({2'b0, align_shift} != distance_res.r127));

  // Align y with three extra low bits; the dropped part is kept for its residue
  logic [26:0] y_field;
  logic [26:0] aligned;
  logic [26:0] dropped;
  logic sticky;
  res_t y_field_res;
  res_t x_field_res;

  assign y_field = {mant_y, 3'b000};
  assign aligned = y_field >> align_shift;
  assign dropped = y_field & ~(27'h7FF_FFFF << align_shift);
  assign sticky = |dropped;
  assign y_field_res = res_shift(mant_y_res, 3);
  assign x_field_res = res_shift(mant_x_res, 4);

  // First stage faults
  logic stage0_fault;

  assign stage0_fault = a_fault | b_fault | saturate_fault | align_fault;

  // Stage 1 registers
  logic s1_valid;
  logic s1_op_add;
  logic s1_op_pick;
  logic [31:0] s1_pick_data;
  res_t s1_pick_res;
  logic s1_result_nan;
  logic s1_result_inf;
  logic s1_inf_sign;
  logic s1_zero_sign;
  logic s1_sign_x;
  logic s1_effective_subtract;
  logic [7:0] s1_exp_x;
  res_t s1_exp_x_res;
  logic [23:0] s1_mant_x;
  res_t s1_x_field_res;
  logic [26:0] s1_aligned;
  logic s1_sticky;
  logic [26:0] s1_dropped;
  logic [4:0] s1_align_shift;
  res_t s1_y_field_res;
  logic [30:0] s1_less_difference;
  logic s1_less;
  logic s1_less_equal;
  res_t s1_magnitude_difference_res;
  logic s1_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op_add <= op_add;
    s1_op_pick <= op_pick;
    s1_pick_data <= pick_data;
    s1_pick_res <= pick_res;
    s1_result_nan <= result_nan;
    s1_result_inf <= result_inf;
    s1_inf_sign <= inf_sign;
    s1_zero_sign <= zero_sign;
    s1_sign_x <= sign_x;
    s1_effective_subtract <= sign_a ^ sign_b_add;
    s1_exp_x <= exp_x;
    s1_exp_x_res <= exp_x_res;
    s1_mant_x <= mant_x;
    s1_x_field_res <= x_field_res;
    s1_aligned <= aligned;
    s1_sticky <= sticky;
    s1_dropped <= dropped;
    s1_align_shift <= align_shift;
    s1_y_field_res <= y_field_res;
    s1_less_difference <= less_wide[30:0];
    s1_less <= less;
    s1_less_equal <= less_equal;
    s1_magnitude_difference_res <= magnitude_difference_res;
    s1_fault <= stage0_fault;
  end

  // Add, with the sticky bit below the aligned field; x >= y, so no sign flip
  logic [28:0] sum;
  logic [4:0] lead;
  logic sum_zero;

  always_comb begin
    if (s1_effective_subtract) begin
      sum = {1'b0, s1_mant_x, 4'd0} - {1'b0, s1_aligned, s1_sticky};
    end else begin
      sum = {1'b0, s1_mant_x, 4'd0} + {1'b0, s1_aligned, s1_sticky};
    end
  end

  exu_fp_lzc u_lead (
    .value({sum, 3'b000}),
    .count(lead),
    .zero(sum_zero)
  );

  // Sum residue: aligned = (y_field - dropped) / 2^shift, and the addend is
  // 2 * aligned + sticky, so sum = x_field +/- (y_field - dropped) * 2^(1 - shift)
  // +/- sticky, summed in one tree
  res_t dropped_res;
  res_t sum_res;
  logic [5:0] addend_turn;
  logic [2:0] addend_turn63;
  logic [2:0] addend_turn127;
  logic add_negative;

  exu_fp_residue #(.WIDTH(27)) u_dropped_res (
    .value(s1_dropped),
    .res(dropped_res)
  );

  assign addend_turn = 6'd36 - 6'(s1_align_shift);
  assign addend_turn63 = 3'((addend_turn + 6'd1) % 6'd6);
  assign addend_turn127 = 3'(addend_turn % 6'd7);
  assign add_negative = s1_effective_subtract;

  exu_fp_res_sum #(.TERMS(4)) u_sum_res (
    .terms({negate_if(res_rotate(dropped_res, addend_turn63, addend_turn127), ~add_negative),
            negate_if(s1_sticky ? RES_ONE : RES_ZERO, add_negative),
            negate_if(res_rotate(s1_y_field_res, addend_turn63, addend_turn127), add_negative),
            s1_x_field_res}),
    .sum(sum_res)
  );

  // Magnitude order checks, a stage after the compare to keep them off its
  // path. a <= b must be a < b or a zero difference.
  logic less_fault;
  logic less_equal_fault;
  logic stage1_fault;

  exu_fp_borrow_check #(.WIDTH(31)) u_less_check (
    .difference(s1_less_difference),
    .borrow(s1_less),
    .borrow_in(1'b0),
    .base_res(s1_magnitude_difference_res),
    .fault(less_fault)
  );

  assign less_equal_fault = s1_less_equal ^ (s1_less | (s1_less_difference == '0));
  assign stage1_fault = s1_fault | less_fault | less_equal_fault;

  // Stage 2 registers
  logic s2_valid;
  logic s2_op_add;
  logic s2_op_pick;
  logic [31:0] s2_pick_data;
  res_t s2_pick_res;
  logic s2_result_nan;
  logic s2_result_inf;
  logic s2_inf_sign;
  logic s2_zero_sign;
  logic s2_sign_x;
  logic [7:0] s2_exp_x;
  res_t s2_exp_x_res;
  logic [28:0] s2_sum;
  res_t s2_sum_res;
  logic [4:0] s2_lead;
  logic s2_sum_zero;
  logic s2_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op_add <= s1_op_add;
    s2_op_pick <= s1_op_pick;
    s2_pick_data <= s1_pick_data;
    s2_pick_res <= s1_pick_res;
    s2_result_nan <= s1_result_nan;
    s2_result_inf <= s1_result_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_sign_x <= s1_sign_x;
    s2_exp_x <= s1_exp_x;
    s2_exp_x_res <= s1_exp_x_res;
    s2_sum <= sum;
    s2_sum_res <= sum_res;
    s2_lead <= lead;
    s2_sum_zero <= sum_zero;
    s2_fault <= stage1_fault;
  end

  // Normalize so that the leading one is bit 28
  logic [28:0] normalized;
  logic [23:0] kept;
  logic [4:0] round_bits;

  assign normalized = s2_sum << s2_lead;
  assign kept = normalized[28:5];
  assign round_bits = normalized[4:0];

  // Round to nearest even: up when round_bits + lsb > 16
  logic [6:0] round_wide;
  logic round_up;
  logic round_fault;
  res_t round_bits_res;

  assign round_bits_res = '{r127: {2'b00, round_bits}, r63: {1'b0, round_bits}};
  assign round_wide = 7'd16 - {2'b00, round_bits} - 7'(normalized[5]);
  assign round_up = round_wide[6];

  exu_fp_borrow_check #(.WIDTH(6)) u_round (
    .difference(round_wide[5:0]),
    .borrow(round_up),
    .borrow_in(normalized[5]),
    .base_res(res_sub(RES_HALF, round_bits_res)),
    .fault(round_fault)
  );

  logic [24:0] mant;
  logic carry_expected;

  assign mant = {1'b0, kept} + 25'(round_up);
  assign carry_expected = round_up & (&kept);

  // Exponent as E + 512, where E = exp_x + 1 - lead
  logic [9:0] exp_biased;
  res_t lead_res;

  assign exp_biased = 10'(s2_exp_x) + EXP_FIELD_OFFSET - 10'(s2_lead);
  assign lead_res = '{r127: {2'b00, s2_lead}, r63: {1'b0, s2_lead}};

  // Overflow and flush, decided after rounding. Both borrow-in values are
  // subtracted, so that the rounding carry only selects.
  logic no_carry;
  logic [10:0] overflow_wide;
  logic [10:0] overflow_wide_in;
  logic [10:0] underflow_wide;
  logic [10:0] underflow_wide_in;
  logic [9:0] overflow_difference;
  logic [9:0] underflow_difference;
  logic below_overflow;
  logic underflow;
  logic overflow_fault;
  logic underflow_fault;
  res_t exp_drop_res;

  assign no_carry = ~carry_expected;
  assign overflow_wide = {1'b0, exp_biased} - {1'b0, EXP_OVERFLOW};
  assign overflow_wide_in = {1'b0, exp_biased} - {1'b0, EXP_OVERFLOW} - 11'd1;
  assign underflow_wide = {1'b0, exp_biased} - {1'b0, EXP_UNDERFLOW};
  assign underflow_wide_in = {1'b0, exp_biased} - {1'b0, EXP_UNDERFLOW} - 11'd1;
  assign below_overflow = no_carry ? overflow_wide_in[10] : overflow_wide[10];
  assign underflow = no_carry ? underflow_wide_in[10] : underflow_wide[10];
  assign overflow_difference = no_carry ? overflow_wide_in[9:0] : overflow_wide[9:0];
  assign underflow_difference = no_carry ? underflow_wide_in[9:0] : underflow_wide[9:0];
  assign exp_drop_res = res_sub(s2_exp_x_res, lead_res);

  exu_fp_borrow_check #(
    .WIDTH(10),
    .OFFSET(res_sub(RES_EXP_FIELD_OFFSET, RES_EXP_OVERFLOW))
  ) u_overflow (
    .difference(overflow_difference),
    .borrow(below_overflow),
    .borrow_in(no_carry),
    .base_res(exp_drop_res),
    .fault(overflow_fault)
  );

  exu_fp_borrow_check #(
    .WIDTH(10),
    .OFFSET(res_sub(RES_EXP_FIELD_OFFSET, RES_EXP_UNDERFLOW))
  ) u_underflow (
    .difference(underflow_difference),
    .borrow(underflow),
    .borrow_in(no_carry),
    .base_res(exp_drop_res),
    .fault(underflow_fault)
  );

  // Normal result word
  logic [7:0] exp_field;
  logic [31:0] normal_data;

  assign exp_field = 8'(exp_biased - EXP_FIELD_OFFSET + 10'(mant[24:23]));
  assign normal_data = {s2_sign_x, exp_field, mant[22:0]};

  // Prediction: word = sign * 2^31 + (E - 1) * 2^23 + kept + inc, with
  // E - 1 = exp_x - lead and kept = (sum * 2^lead - round_bits) / 2^5, summed
  // in one tree with the late terms last
  res_t normalized_res;
  res_t sign_res;
  res_t normal_res;
  logic [2:0] lead63;
  logic [2:0] lead127;
  logic [2:0] kept_turn63;
  logic [2:0] kept_turn127;

  assign lead63 = 3'(s2_lead % 5'd6);
  assign lead127 = 3'(s2_lead % 5'd7);
  assign kept_turn63 = 3'((s2_lead + 5'd1) % 5'd6);
  assign kept_turn127 = 3'((s2_lead + 5'd2) % 5'd7);
  assign normalized_res = res_rotate(s2_sum_res, lead63, lead127);
  assign sign_res = s2_sign_x ? RES_SIGN : RES_ZERO;

  exu_fp_res_sum #(.TERMS(6)) u_normal_res (
    .terms({round_up ? RES_ONE : RES_ZERO,
            res_t'(~res_shift(round_bits_res, -5)),
            res_rotate(s2_sum_res, kept_turn63, kept_turn127),
            res_t'(~res_shift(lead_res, 23)),
            res_shift(s2_exp_x_res, 23),
            sign_res}),
    .sum(normal_res)
  );

  // The normalized sum is encoded again, so that a sum or shift fault shows
  // even when a special result hides the predicted residue
  logic window_fault;

  exu_fp_res_check #(
    .WIDTH(29),
    .TERMS(1)
  ) u_window (
    .value(normalized),
    .expected(normalized_res),
    .mismatch(window_fault)
  );

  // Output segment checks; a zero sum must have a zero residue and any other
  // sum must come out of the shift with its leading one in bit 28
  logic stage2_fault;

  assign stage2_fault = round_fault | overflow_fault | underflow_fault
                      | (mant[24] ^ carry_expected)
                      | window_fault
                      | (s2_sum_zero ? (s2_sum_res != RES_ZERO) : ~normalized[28]);

  // Result select
  always_comb begin
    if (s2_op_pick) begin
      out_data = s2_pick_data;
      out_res = s2_pick_res;
    end else if (!s2_op_add) begin
      out_data = '0;
      out_res = RES_ZERO;
    end else if (s2_result_nan) begin
      out_data = 32'h7FC0_0000;
      out_res = RES_NAN;
    end else if (s2_result_inf) begin
      out_data = {s2_inf_sign, 31'h7F80_0000};
      out_res = s2_inf_sign ? RES_NEG_INF : RES_INF;
    end else if (s2_sum_zero) begin
      out_data = {s2_zero_sign, 31'd0};
      out_res = s2_zero_sign ? RES_SIGN : RES_ZERO;
    end else if (~below_overflow) begin
      out_data = {s2_sign_x, 31'h7F80_0000};
      out_res = s2_sign_x ? RES_NEG_INF : RES_INF;
    end else if (underflow) begin
      out_data = {s2_sign_x, 31'd0};
      out_res = sign_res;
    end else begin
      out_data = normal_data;
      out_res = normal_res;
    end
  end

  assign out_valid = s2_valid;
  assign out_fault = s2_valid & (s2_fault | stage2_fault);

endmodule
