// Residue check of a subtraction whose borrow is a data path decision
module exu_fp_borrow_check
  import exu_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter res_t OFFSET = '0
) (
  input  logic [WIDTH-1:0] difference,
  input  logic             borrow,
  input  logic             borrow_in,
  input  res_t             base_res,
  output logic             fault
);

  // difference = minuend - subtrahend - borrow_in + borrow * 2^WIDTH, and the
  // caller gives r(minuend) - r(subtrahend) as base_res plus OFFSET
  localparam res_t RES_ONE = res_of(32'd1);
  localparam res_t WRAP = res_shift(RES_ONE, WIDTH);
  localparam res_t STEP_NONE = OFFSET;
  localparam res_t STEP_IN = res_sub(OFFSET, RES_ONE);
  localparam res_t STEP_WRAP = res_add(OFFSET, WRAP);
  localparam res_t STEP_BOTH = res_sub(res_add(OFFSET, WRAP), RES_ONE);

  res_t step;

  always_comb begin
    case ({borrow, borrow_in})
      2'b00: step = STEP_NONE;
      2'b01: step = STEP_IN;
      2'b10: step = STEP_WRAP;
      default: step = STEP_BOTH;
    endcase
  end

  exu_fp_res_check #(
    .WIDTH(WIDTH),
    .TERMS(2)
  ) u_check (
    .value(difference),
    .expected({base_res, step}),
    .mismatch(fault)
  );

endmodule
