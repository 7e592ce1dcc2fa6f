// Lane integer multiplier and multiply-add with residue prediction
//
// The full 64-bit product is built from 17 radix-4 Booth partial products of the sign-extended operands,
// plus the addend for multiply-add, compressed by carry-save adders to four rows in stage 1 and to two rows
// and a final 64-bit add in stage 2. The half of the product that is not returned is encoded after stage 2
// and subtracted from a base residue that stages 1 and 2 form from the operands' stored residues, which
// predicts the residue of the returned half. All three sources are re-encoded and checked in stage 1.
module exu_mul
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [4:0] in_func,
  input  logic [31:0] in_a,
  input  res_t in_a_res,
  input  logic [31:0] in_b,
  input  res_t in_b_res,
  input  logic [31:0] in_c,
  input  res_t in_c_res,
  output logic out_valid,
  output logic [31:0] out_data,
  output res_t out_res,
  output logic out_fault
);

  localparam int PARTIALS = 17;
  localparam int ROWS = PARTIALS + 1;

  // Minus the sum of 2^(33+2j) over the partial products, modulo 2^64. Each partial product enters the
  // tree with its sign bit inverted instead of sign-extended, and this constant takes the bias back out.
  localparam logic [63:0] SIGN_BIAS = 64'h5555_5556_0000_0000;

  // Residue times 2^32 and times its inverse (4 and 16 mod 63, 16 and 8 mod 127), as rotations
  function automatic res_t times_wrap(input res_t x);
    res_t r;
    r.r63 = {x.r63[3:0], x.r63[5:4]};
    r.r127 = {x.r127[2:0], x.r127[6:3]};
    return r;
  endfunction

  function automatic res_t times_wrap_inverse(input res_t x);
    res_t r;
    r.r63 = {x.r63[1:0], x.r63[5:2]};
    r.r127 = {x.r127[3:0], x.r127[6:4]};
    return r;
  endfunction

  // End-around carry-save step and final add modulo 63 and 127 (2^6 and 2^7 are 1), with the all-ones
  // code of zero mapped to zero
  function automatic logic [11:0] csa63(input logic [5:0] x, input logic [5:0] y, input logic [5:0] z);
    logic [5:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[4:0], majority[5], x ^ y ^ z};
  endfunction

  function automatic logic [13:0] csa127(input logic [6:0] x, input logic [6:0] y, input logic [6:0] z);
    logic [6:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[5:0], majority[6], x ^ y ^ z};
  endfunction

  function automatic logic [5:0] finish63(input logic [5:0] x, input logic [5:0] y);
    logic [5:0] plain;
    logic [6:0] plus_one;
    plain = x + y;
    plus_one = {1'b0, x} + {1'b0, y} + 7'd1;
    return plus_one[6] ? (plus_one[5:0] & ~{6{&plus_one[5:0]}}) : plain;
  endfunction

  function automatic logic [6:0] finish127(input logic [6:0] x, input logic [6:0] y);
    logic [6:0] plain;
    logic [7:0] plus_one;
    plain = x + y;
    plus_one = {1'b0, x} + {1'b0, y} + 8'd1;
    return plus_one[7] ? (plus_one[6:0] & ~{7{&plus_one[6:0]}}) : plain;
  endfunction

  function automatic logic [63:0] csa_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Decode
  logic high;
  logic signed_a;
  logic signed_b;
  logic accumulate;
  assign high = (in_func == F_MULH) | (in_func == F_MULHU) | (in_func == F_MULHSU);
  assign signed_a = (in_func == F_MULH) | (in_func == F_MULHSU);
  assign signed_b = in_func == F_MULH;
  assign accumulate = in_func == F_MACC;

  // Booth partial products
  logic a_sign;
  logic b_sign;
  logic [32:0] multiplicand;
  logic [34:0] multiplier;
  logic [PARTIALS-1:0] negative;
  logic [63:0] rows [ROWS];
  assign a_sign = signed_a & in_a[31];
  assign b_sign = signed_b & in_b[31];
  assign multiplicand = {a_sign, in_a};
  assign multiplier = {b_sign, b_sign, in_b, 1'b0};

  always_comb begin
    for (int j = 0; j < PARTIALS; j++) begin
      logic [2:0] group;
      logic one;
      logic two;
      logic [33:0] magnitude;
      logic [33:0] partial;
      group = multiplier[2*j +: 3];
      one = group[1] ^ group[0];
      two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      magnitude = ({34{one}} & {multiplicand[32], multiplicand}) | ({34{two}} & {multiplicand, 1'b0});
      partial = magnitude ^ {34{group[2]}};
      negative[j] = group[2];
      rows[j] = 64'({~partial[33], partial[32:0]}) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2] = negative[j-1];
      end
    end
    rows[PARTIALS] = {SIGN_BIAS[63:33], negative[PARTIALS-1], accumulate ? in_c : 32'b0};
  end

  // Compression to four rows
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      level1[2*i] = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[2*i] = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      level4[2*i] = csa_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
      level4[2*i+1] = csa_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
  end

  // Operand checks
  logic source_fault;
  assign source_fault = (res_of(in_a) != in_a_res) | (res_of(in_b) != in_b_res)
                      | (accumulate & (res_of(in_c) != in_c_res));

  // Sign of a signed product, from the operands
  logic product_negative;
  assign product_negative = (a_sign ^ b_sign) & (|in_a) & (|in_b);

  // Stage 1 registers
  logic s1_valid;
  logic [63:0] s1_rows [4];
  logic s1_high;
  logic s1_accumulate;
  logic s1_a_sign;
  logic s1_b_sign;
  logic s1_product_negative;
  res_t s1_product_res;
  res_t s1_a_res;
  res_t s1_b_res;
  res_t s1_c_res;
  logic s1_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_rows <= level4;
    s1_high <= high;
    s1_accumulate <= accumulate;
    s1_a_sign <= a_sign;
    s1_b_sign <= b_sign;
    s1_product_negative <= product_negative;
    s1_product_res <= res_mul(in_a_res, in_b_res);
    s1_a_res <= in_a_res;
    s1_b_res <= in_b_res;
    s1_c_res <= in_c_res;
    s1_fault <= source_fault;
  end

  // Compression to two rows and the final add
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic [63:0] product;
  assign level5[0] = csa_sum(s1_rows[0], s1_rows[1], s1_rows[2]);
  assign level5[1] = csa_carry(s1_rows[0], s1_rows[1], s1_rows[2]);
  assign level5[2] = s1_rows[3];
  assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  assign product = level6[0] + level6[1];

  // Base residue
  // Low word: r(a)r(b) + r(c) - r(high) r(2^32), with the addend's carry-out inside the high word.
  // High word: (r(a)r(b) - r(low)) / r(2^32), minus b for a negative a and a for a negative b, plus
  // r(2^32) when both are negative or when the product is negative.
  res_t low_base;
  res_t high_base;
  res_t sign_terms;
  logic wrap_term;
  assign low_base = s1_accumulate ? res_add(s1_product_res, s1_c_res) : s1_product_res;
  assign sign_terms = res_add(s1_a_sign ? s1_b_res : '0, s1_b_sign ? s1_a_res : '0);
  assign wrap_term = (s1_a_sign & s1_b_sign) | s1_product_negative;
  assign high_base = res_add(res_sub(times_wrap_inverse(s1_product_res), sign_terms), wrap_term ? RES_2_32 : '0);

  // Stage 2 registers
  logic s2_valid;
  logic [31:0] s2_data;
  logic [31:0] s2_other;
  logic s2_high;
  res_t s2_base;
  logic s2_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= s1_high ? product[63:32] : product[31:0];
    s2_other <= s1_high ? product[31:0] : product[63:32];
    s2_high <= s1_high;
    s2_base <= s1_high ? times_wrap(high_base) : times_wrap_inverse(low_base);
    s2_fault <= s1_fault;
  end

  // Prediction from the other half
  // The prediction is base - r(2^32) r(low word's partner) for low words and base - r(2^32)^-1 r(low word)
  // for high words. Stage 2 has already turned the base the other way, so one carry-save tree forms
  // base - r(other) from the complemented chunks of the other half (the complement is the negative
  // modulo 2^k - 1), and a final rotation turns the sum back.
  logic [5:0] rows63 [7];
  logic [6:0] rows127 [6];
  logic [5:0] tree63 [10];
  logic [6:0] tree127 [8];
  res_t difference;

  always_comb begin
    rows63[0] = s2_base.r63;
    for (int i = 0; i < 5; i++) begin
      rows63[i+1] = ~s2_other[6*i +: 6];
    end
    rows63[6] = {4'b1111, ~s2_other[31:30]};
    {tree63[1], tree63[0]} = csa63(rows63[0], rows63[1], rows63[2]);
    {tree63[3], tree63[2]} = csa63(rows63[3], rows63[4], rows63[5]);
    {tree63[5], tree63[4]} = csa63(tree63[0], tree63[1], tree63[2]);
    {tree63[7], tree63[6]} = csa63(tree63[4], tree63[5], tree63[3]);
    {tree63[9], tree63[8]} = csa63(tree63[6], tree63[7], rows63[6]);
    difference.r63 = finish63(tree63[8], tree63[9]);

    rows127[0] = s2_base.r127;
    for (int i = 0; i < 4; i++) begin
      rows127[i+1] = ~s2_other[7*i +: 7];
    end
    rows127[5] = {3'b111, ~s2_other[31:28]};
    {tree127[1], tree127[0]} = csa127(rows127[0], rows127[1], rows127[2]);
    {tree127[3], tree127[2]} = csa127(rows127[3], rows127[4], rows127[5]);
    {tree127[5], tree127[4]} = csa127(tree127[0], tree127[1], tree127[2]);
    {tree127[7], tree127[6]} = csa127(tree127[4], tree127[5], tree127[3]);
    difference.r127 = finish127(tree127[6], tree127[7]);
  end

  assign out_valid = s2_valid;
  assign out_data = s2_data;
  assign out_res = s2_high ? times_wrap_inverse(difference) : times_wrap(difference);
  assign out_fault = s2_fault;

endmodule
