// FP32 multiplier with residue prediction. The first stage forms the 24x24
// significand product as radix-4 Booth rows and reduces them to two rows with
// carry-save adders, the second stage adds the rows and picks the normalized
// window, and the output segment rounds to nearest even and selects special
// results. The result residue is predicted from the operands' stored residues
// through the product, with auxiliary encodings only of the sign and exponent
// fields and of the product bits that rounding drops.
module exu_fmul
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

  // Exponents travel as E + 512 (E unbiased by 127 only), so that compares are unsigned
  localparam logic [9:0] EXP_SUM_BIAS = 10'd385;
  localparam logic [9:0] EXP_SUM_BIAS_UP = 10'd386;
  localparam res_t RES_EXP_SUM_BIAS = res_of(32'd385);
  localparam res_t RES_EXP_SUM_BIAS_UP = res_of(32'd386);
  localparam logic [9:0] EXP_OVERFLOW = 10'd766;
  localparam logic [9:0] EXP_UNDERFLOW = 10'd512;
  localparam res_t RES_EXP_OVERFLOW = res_of(32'd766);
  localparam res_t RES_EXP_UNDERFLOW = res_of(32'd512);
  localparam logic [9:0] EXP_FIELD_OFFSET = 10'd513;
  localparam res_t RES_EXP_FIELD_OFFSET = res_of(32'd513);
  localparam res_t RES_LESS_OFFSET = res_sub(RES_ZERO, res_shift(RES_EXP_FIELD_OFFSET, 23));
  localparam res_t RES_SIGN_LESS_OFFSET = res_add(RES_SIGN, RES_LESS_OFFSET);

  // Operand fields
  logic sign_a;
  logic sign_b;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;

  assign sign_a = in_a[31];
  assign exp_a = in_a[30:23];
  assign frac_a = in_a[22:0];
  assign sign_b = in_b[31];
  assign exp_b = in_b[30:23];
  assign frac_b = in_b[22:0];

  // Exponent residues are encoded, the other field residues follow from the stored ones
  res_t exp_a_res;
  res_t exp_b_res;
  res_t mant_a_res;
  res_t mant_b_res;
  res_t exp_sum_res;
  res_t exp_sum_up_res;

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

  // Both exponent sums, so that stage 2 only picks one by the product's top bit
  exu_fp_res_sum #(.TERMS(3)) u_exp_sum_res (
    .terms({exp_a_res, exp_b_res, RES_EXP_SUM_BIAS}),
    .sum(exp_sum_res)
  );

  exu_fp_res_sum #(.TERMS(3)) u_exp_sum_up_res (
    .terms({exp_a_res, exp_b_res, RES_EXP_SUM_BIAS_UP}),
    .sum(exp_sum_up_res)
  );

  // Operand classes, each operand checked against its stored residue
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

  // Special results
  logic a_inf;
  logic a_nan;
  logic b_inf;
  logic b_nan;
  logic result_nan;
  logic result_inf;
  logic result_zero;

  assign a_inf = ~a_finite & a_frac_zero;
  assign a_nan = ~a_finite & ~a_frac_zero;
  assign b_inf = ~b_finite & b_frac_zero;
  assign b_nan = ~b_finite & ~b_frac_zero;
  assign result_nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign result_inf = ~result_nan & (a_inf | b_inf);
  assign result_zero = ~result_nan & ~result_inf & (a_zero | b_zero);

  // Booth radix-4 rows. Sign extension is replaced by the usual constant
  // pattern ({~s, s, s} on row 0, {1, ~s} on the others), which keeps each row
  // 27 bits wide.
  logic [23:0] mant_a;
  logic [26:0] multiplier;
  logic [12:0][47:0] booth_rows;
  logic [12:0] booth_negative;

  assign mant_a = {1'b1, frac_a};
  assign multiplier = {2'b00, 1'b1, frac_b, 1'b0};

  always_comb begin
    logic [2:0] digit;
    logic [24:0] multiple;
    logic [24:0] pattern;
    for (int i = 0; i < 13; i++) begin
      digit = multiplier[2*i +: 3];
      if (digit[1] ^ digit[0]) begin
        multiple = {1'b0, mant_a};
      end else if ((digit == 3'b011) || (digit == 3'b100)) begin
        multiple = {mant_a, 1'b0};
      end else begin
        multiple = '0;
      end
      booth_negative[i] = digit[2] & ~(digit[1] & digit[0]);
      pattern = booth_negative[i] ? ~multiple : multiple;
      if (i == 0) begin
        booth_rows[i] = {20'd0, ~booth_negative[i], booth_negative[i], booth_negative[i], pattern};
      end else begin
        booth_rows[i] = {21'd0, 1'b1, ~booth_negative[i], pattern} << (2 * i);
        // The +1 of a negated row rides in the free low bits of the next row
        booth_rows[i][2*i-2] = booth_negative[i-1];
      end
    end
  end

  // Carry-save tree, 13 rows to 2
  logic [8:0][47:0] level1;
  logic [5:0][47:0] level2;
  logic [3:0][47:0] level3;
  logic [2:0][47:0] level4;
  logic [1:0][47:0] level5;

  function automatic logic [47:0] carry_of(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2*i] = booth_rows[3*i] ^ booth_rows[3*i+1] ^ booth_rows[3*i+2];
      level1[2*i+1] = carry_of(booth_rows[3*i], booth_rows[3*i+1], booth_rows[3*i+2]);
    end
    level1[8] = booth_rows[12];

    for (int i = 0; i < 3; i++) begin
      level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = carry_of(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i+1] = carry_of(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carry_of(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = carry_of(level4[0], level4[1], level4[2]);
  end

  // Exponent sums, E + 512 before normalization
  logic [9:0] exp_sum;
  logic [9:0] exp_sum_up;

  assign exp_sum = 10'(exp_a) + 10'(exp_b) + EXP_SUM_BIAS;
  assign exp_sum_up = 10'(exp_a) + 10'(exp_b) + EXP_SUM_BIAS_UP;

  // First stage faults
  logic stage0_fault;

  assign stage0_fault = a_fault | b_fault;

  // Stage 1 registers
  logic s1_valid;
  logic s1_op;
  logic [47:0] s1_rows_sum;
  logic [47:0] s1_rows_carry;
  logic s1_sign;
  logic [9:0] s1_exp_sum;
  logic [9:0] s1_exp_sum_up;
  res_t s1_exp_sum_res;
  res_t s1_exp_sum_up_res;
  res_t s1_mant_a_res;
  res_t s1_mant_b_res;
  logic s1_result_nan;
  logic s1_result_inf;
  logic s1_result_zero;
  logic s1_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= (in_func == F_FMUL);
    s1_rows_sum <= level5[0];
    s1_rows_carry <= level5[1];
    s1_sign <= sign_a ^ sign_b;
    s1_exp_sum <= exp_sum;
    s1_exp_sum_up <= exp_sum_up;
    s1_exp_sum_res <= exp_sum_res;
    s1_exp_sum_up_res <= exp_sum_up_res;
    s1_mant_a_res <= mant_a_res;
    s1_mant_b_res <= mant_b_res;
    s1_result_nan <= result_nan;
    s1_result_inf <= result_inf;
    s1_result_zero <= result_zero;
    s1_fault <= stage0_fault;
  end

  // Product and normalized window
  logic [47:0] product;
  logic product_top;
  logic [23:0] kept;
  logic [23:0] rest;
  logic [9:0] exp_biased;
  res_t exp_biased_res;
  res_t scaled_product_res;

  assign product = s1_rows_sum + s1_rows_carry;
  assign product_top = product[47];
  assign kept = product_top ? product[47:24] : product[46:23];
  assign rest = product_top ? product[23:0] : {product[22:0], 1'b0};
  assign exp_biased = product_top ? s1_exp_sum_up : s1_exp_sum;
  assign exp_biased_res = product_top ? s1_exp_sum_up_res : s1_exp_sum_res;

  // The product residue is formed here, beside the carry-propagate add. rest
  // is the dropped part scaled to 24 bits, so the residue is scaled to match.
  res_t product_res;

  assign product_res = res_mul(s1_mant_a_res, s1_mant_b_res);
  assign scaled_product_res = product_top ? product_res : res_shift(product_res, 1);

  // Stage 2 registers
  logic s2_valid;
  logic s2_op;
  logic [23:0] s2_kept;
  logic [23:0] s2_rest;
  logic s2_sign;
  logic [9:0] s2_exp_biased;
  res_t s2_exp_biased_res;
  res_t s2_scaled_product_res;
  logic s2_result_nan;
  logic s2_result_inf;
  logic s2_result_zero;
  logic s2_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_kept <= kept;
    s2_rest <= rest;
    s2_sign <= s1_sign;
    s2_exp_biased <= exp_biased;
    s2_exp_biased_res <= exp_biased_res;
    s2_scaled_product_res <= scaled_product_res;
    s2_result_nan <= s1_result_nan;
    s2_result_inf <= s1_result_inf;
    s2_result_zero <= s1_result_zero;
    s2_fault <= s1_fault;
  end

  // Round to nearest even: up when rest + lsb > half
  res_t rest_res;
  logic [25:0] round_wide;
  logic round_up;
  logic round_fault;

  exu_fp_residue #(.WIDTH(24)) u_rest_res (
    .value(s2_rest),
    .res(rest_res)
  );

  assign round_wide = 26'h080_0000 - {2'b00, s2_rest} - 26'(s2_kept[0]);
  assign round_up = round_wide[25];

  exu_fp_borrow_check #(
    .WIDTH(25),
    .OFFSET(RES_HIDDEN)
  ) u_round (
    .difference(round_wide[24:0]),
    .borrow(round_up),
    .borrow_in(s2_kept[0]),
    .base_res(res_t'(~rest_res)),
    .fault(round_fault)
  );

  logic [24:0] mant;
  logic carry_expected;

  assign mant = {1'b0, s2_kept} + 25'(round_up);
  assign carry_expected = round_up & (&s2_kept);

  // Overflow and flush, decided after rounding
  logic no_carry;
  logic [10:0] overflow_wide;
  logic [10:0] underflow_wide;
  logic below_overflow;
  logic underflow;
  logic overflow_fault;
  logic underflow_fault;

  assign no_carry = ~carry_expected;
  assign overflow_wide = {1'b0, s2_exp_biased} - {1'b0, EXP_OVERFLOW} - 11'(no_carry);
  assign underflow_wide = {1'b0, s2_exp_biased} - {1'b0, EXP_UNDERFLOW} - 11'(no_carry);
  assign below_overflow = overflow_wide[10];
  assign underflow = underflow_wide[10];

  exu_fp_borrow_check #(
    .WIDTH(10),
    .OFFSET(res_sub(RES_ZERO, RES_EXP_OVERFLOW))
  ) u_overflow (
    .difference(overflow_wide[9:0]),
    .borrow(below_overflow),
    .borrow_in(no_carry),
    .base_res(s2_exp_biased_res),
    .fault(overflow_fault)
  );

  exu_fp_borrow_check #(
    .WIDTH(10),
    .OFFSET(res_sub(RES_ZERO, RES_EXP_UNDERFLOW))
  ) u_underflow (
    .difference(underflow_wide[9:0]),
    .borrow(underflow),
    .borrow_in(no_carry),
    .base_res(s2_exp_biased_res),
    .fault(underflow_fault)
  );

  // Normal result word
  logic [7:0] exp_field;
  logic [31:0] normal_data;

  assign exp_field = 8'(s2_exp_biased - EXP_FIELD_OFFSET + 10'(mant[24:23]));
  assign normal_data = {s2_sign, exp_field, mant[22:0]};

  // Prediction: word = sign * 2^31 + (E - 1) * 2^23 + kept + inc, where a
  // rounding carry into bit 24 moves into the exponent field by itself, and
  // kept = (product - rest) / 2^24. One tree sums the terms, with the
  // increment last.
  res_t sign_term;
  res_t normal_res;
  res_t sign_res;

  assign sign_res = s2_sign ? RES_SIGN : RES_ZERO;
  assign sign_term = s2_sign ? RES_SIGN_LESS_OFFSET : RES_LESS_OFFSET;

  exu_fp_res_sum #(.TERMS(5)) u_normal_res (
    .terms({round_up ? RES_ONE : RES_ZERO,
            res_t'(~res_shift(rest_res, -24)),
            res_shift(s2_scaled_product_res, -24),
            res_shift(s2_exp_biased_res, 23),
            sign_term}),
    .sum(normal_res)
  );

  // The kept and dropped bits together must match the product residue, so
  // that a product or normalization fault shows even when a special result
  // hides the predicted residue
  logic window_fault;

  exu_fp_res_check #(
    .WIDTH(48),
    .TERMS(1)
  ) u_window (
    .value({s2_kept, s2_rest}),
    .expected(s2_scaled_product_res),
    .mismatch(window_fault)
  );

  // Output segment checks
  logic stage2_fault;

  assign stage2_fault = round_fault | overflow_fault | underflow_fault
                      | (mant[24] ^ carry_expected)
                      | window_fault
                      | ~s2_kept[23];

  // Result select
  always_comb begin
    if (!s2_op) begin
      out_data = '0;
      out_res = RES_ZERO;
    end else if (s2_result_nan) begin
      out_data = 32'h7FC0_0000;
      out_res = RES_NAN;
    end else if (s2_result_inf | ~below_overflow) begin
      out_data = {s2_sign, 31'h7F80_0000};
      out_res = s2_sign ? RES_NEG_INF : RES_INF;
    end else if (s2_result_zero | underflow) begin
      out_data = {s2_sign, 31'd0};
      out_res = sign_res;
    end else begin
      out_data = normal_data;
      out_res = normal_res;
    end
  end

  assign out_valid = s2_valid;
  assign out_fault = s2_valid & (s2_fault | stage2_fault);

endmodule
