// Lane integer ALU with residue prediction
//
// Stage 1 computes the result with one 33-bit adder, the logic unit and the shifter, together with
// the auxiliary word that the operation's residue rule needs (the complementary logic value, the bits
// shifted out, or the difference behind a compare). Stage 2 encodes that word and predicts the result's
// residue from the operands' stored residues. Operand b is re-encoded and compared with its stored residue,
// and every compare also checks the residue of the subtraction that took its decision.
module exu_alu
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
  output logic out_valid,
  output logic [31:0] out_data,
  output res_t out_res,
  output logic out_fault
);

  // Residue rotations: multiplying by 2^k is a rotation, because 2^6 is 1 mod 63 and 2^7 is 1 mod 127
  function automatic res_t rotate_left(input res_t x, input logic [2:0] k63, input logic [2:0] k127);
    res_t r;
    r.r63 = (x.r63 << k63) | (x.r63 >> (3'd6 - k63));
    r.r127 = (x.r127 << k127) | (x.r127 >> (3'd7 - k127));
    return r;
  endfunction

  function automatic res_t rotate_right(input res_t x, input logic [2:0] k63, input logic [2:0] k127);
    res_t r;
    r.r63 = (x.r63 >> k63) | (x.r63 << (3'd6 - k63));
    r.r127 = (x.r127 >> k127) | (x.r127 << (3'd7 - k127));
    return r;
  endfunction

  function automatic res_t times_wrap(input res_t x);
    res_t r;
    r.r63 = {x.r63[3:0], x.r63[5:4]};
    r.r127 = {x.r127[2:0], x.r127[6:3]};
    return r;
  endfunction

  // Decode
  logic op_add;
  logic op_compare;
  logic signed_compare;
  assign op_add = in_func == F_ADD;
  assign op_compare = (in_func == F_MIN) | (in_func == F_MAX) | (in_func == F_MINU) | (in_func == F_MAXU)
                    | (in_func == F_SLT) | (in_func == F_SLTU);
  assign signed_compare = (in_func == F_MIN) | (in_func == F_MAX) | (in_func == F_SLT);

  // Adder for add, sub and compares
  // Bit 32 is the carry-out for add, the borrow for sub, and a < b for compares (signed compares extend
  // both operands by their sign bit). The residue check in stage 2 takes the borrow back from this same
  // bit, so a wrong decision cannot reach the result without failing that check.
  logic a_extend;
  logic b_extend;
  logic invert;
  logic [32:0] sum;
  logic adder_msb;
  assign a_extend = signed_compare & in_a[31];
  assign b_extend = signed_compare & in_b[31];
  assign invert = ~op_add;
  assign sum = {a_extend, in_a} + ({b_extend, in_b} ^ {33{invert}}) + {32'b0, invert};
  assign adder_msb = sum[32];

  // Shifter and the bits it drops
  logic [4:0] shift;
  logic [31:0] low_dropped;
  logic [31:0] high_dropped;
  assign shift = in_b[4:0];
  assign low_dropped = in_a & ~(32'hFFFF_FFFF << shift);
  assign high_dropped = in_a >> (6'd32 - {1'b0, shift});

  // Result and auxiliary word
  logic [31:0] result;
  logic [31:0] aux;
  always_comb begin
    result = '0;
    aux = '0;
    case (in_func)
      F_ADD, F_SUB: begin
        result = sum[31:0];
      end
      F_AND: begin
        result = in_a & in_b;
        aux = in_a | in_b;
      end
      F_OR: begin
        result = in_a | in_b;
        aux = in_a & in_b;
      end
      F_XOR: begin
        result = in_a ^ in_b;
        aux = in_a & in_b;
      end
      F_SLL: begin
        result = in_a << shift;
        aux = high_dropped;
      end
      F_SRL: begin
        result = in_a >> shift;
        aux = low_dropped;
      end
      F_SRA: begin
        result = $signed(in_a) >>> shift;
        aux = low_dropped;
      end
      F_MIN, F_MINU: begin
        result = adder_msb ? in_a : in_b;
        aux = sum[31:0];
      end
      F_MAX, F_MAXU: begin
        result = adder_msb ? in_b : in_a;
        aux = sum[31:0];
      end
      F_SLT, F_SLTU: begin
        result = {31'b0, adder_msb};
        aux = sum[31:0];
      end
      default: begin
      end
    endcase
  end

  // Operand check
  logic b_fault;
  assign b_fault = res_of(in_b) != in_b_res;

  // Stage 1 registers
  logic s1_valid;
  logic [4:0] s1_func;
  logic [31:0] s1_result;
  logic [31:0] s1_aux;
  logic s1_adder_msb;
  logic s1_extend_differs;
  logic s1_compare;
  logic s1_a_sign;
  logic [4:0] s1_shift;
  res_t s1_a_res;
  res_t s1_b_res;
  logic s1_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_func <= in_func;
    s1_result <= result;
    s1_aux <= aux;
    s1_adder_msb <= adder_msb;
    s1_extend_differs <= a_extend ^ b_extend;
    s1_compare <= op_compare;
    s1_a_sign <= in_a[31];
    s1_shift <= shift;
    s1_a_res <= in_a_res;
    s1_b_res <= in_b_res;
    s1_fault <= b_fault;
  end

  // Residue terms
  res_t aux_res;
  res_t sum_res;
  res_t add_res;
  res_t difference_res;
  res_t sub_res;
  logic borrow;
  assign aux_res = res_of(s1_aux);
  assign sum_res = res_add(s1_a_res, s1_b_res);
  assign add_res = s1_adder_msb ? res_sub(sum_res, RES_2_32) : sum_res;
  assign difference_res = res_sub(s1_a_res, s1_b_res);
  assign borrow = s1_adder_msb ^ s1_extend_differs;
  assign sub_res = borrow ? res_add(difference_res, RES_2_32) : difference_res;

  // Shift terms
  logic [2:0] k63;
  logic [2:0] k127;
  res_t sll_res;
  res_t srl_res;
  res_t sra_fill;
  res_t sra_res;
  assign k63 = 3'(s1_shift % 5'd6);
  assign k127 = 3'(s1_shift % 5'd7);
  assign sll_res = res_sub(rotate_left(s1_a_res, k63, k127), times_wrap(aux_res));
  assign srl_res = rotate_right(res_sub(s1_a_res, aux_res), k63, k127);
  assign sra_fill = res_sub(RES_2_32, rotate_right(RES_2_32, k63, k127));
  assign sra_res = s1_a_sign ? res_add(srl_res, sra_fill) : srl_res;

  // Prediction
  res_t predicted;
  always_comb begin
    predicted = '0;
    case (s1_func)
      F_ADD: predicted = add_res;
      F_SUB: predicted = sub_res;
      F_AND, F_OR: predicted = res_sub(sum_res, aux_res);
      F_XOR: predicted = res_sub(sum_res, res_add(aux_res, aux_res));
      F_SLL: predicted = sll_res;
      F_SRL: predicted = srl_res;
      F_SRA: predicted = sra_res;
      F_MIN, F_MINU: predicted = s1_adder_msb ? s1_a_res : s1_b_res;
      F_MAX, F_MAXU: predicted = s1_adder_msb ? s1_b_res : s1_a_res;
      F_SLT, F_SLTU: predicted = {6'b0, s1_adder_msb, 5'b0, s1_adder_msb};
      default: begin
      end
    endcase
  end

  // Decision check
  logic compare_fault;
  assign compare_fault = s1_compare & (aux_res != sub_res);

  // Stage 2 registers
  logic s2_valid;
  logic [31:0] s2_data;
  res_t s2_res;
  logic s2_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= s1_result;
    s2_res <= predicted;
    s2_fault <= s1_fault | compare_fault;
  end

  assign out_valid = s2_valid;
  assign out_data = s2_data;
  assign out_res = s2_res;
  assign out_fault = s2_fault;

endmodule
