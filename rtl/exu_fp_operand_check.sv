// Class decisions of an FP32 operand checked together with its stored residue
module exu_fp_operand_check
  import exu_pkg::*;
(
  input  logic        sign,
  input  res_t        word_res,
  input  res_t        exp_res,
  input  logic [7:0]  exp_down,
  input  logic [22:0] frac_down,
  input  logic [7:0]  exp_up,
  input  logic        zero,
  input  logic        frac_zero,
  input  logic        finite,
  output logic        fault
);

  // The word is encoded with its exponent and fraction fields replaced by
  // E - 1 and F - 1, which is word - 2^23 - 1 plus 2^31 for a zero exponent
  // and 2^23 for a zero fraction. One encoder thus checks the stored residue
  // and both borrows.
  localparam res_t RES_DOWN = res_of(32'h0080_0001);
  localparam res_t STEP_NONE = res_sub('0, RES_DOWN);
  localparam res_t STEP_FRAC = res_sub('0, res_of(32'd1));
  localparam res_t STEP_EXP = res_of(32'h7F7F_FFFF);
  localparam res_t STEP_BOTH = res_of(32'h7FFF_FFFF);

  res_t down_step;
  logic down_fault;

  always_comb begin
    case ({zero, frac_zero})
      2'b00: down_step = STEP_NONE;
      2'b01: down_step = STEP_FRAC;
      2'b10: down_step = STEP_EXP;
      default: down_step = STEP_BOTH;
    endcase
  end

  exu_fp_res_check #(
    .WIDTH(32),
    .TERMS(2)
  ) u_down (
    .value({sign, exp_down, frac_down}),
    .expected({word_res, down_step}),
    .mismatch(down_fault)
  );

  // E - 255 borrows unless E = 255, so finite is that borrow
  logic up_fault;

  exu_fp_borrow_check #(
    .WIDTH(8),
    .OFFSET(res_sub('0, res_of(32'd255)))
  ) u_finite (
    .difference(exp_up),
    .borrow(finite),
    .borrow_in(1'b0),
    .base_res(exp_res),
    .fault(up_fault)
  );

  assign fault = down_fault | up_fault;

endmodule
