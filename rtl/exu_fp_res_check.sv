// Residue check of a field against a sum of residues
module exu_fp_res_check
  import exu_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int TERMS = 1
) (
  input  logic [WIDTH-1:0]       value,
  input  res_t [TERMS-1:0]       expected,
  output logic                   mismatch
);

  // The complement of a residue is its negative, so the expected terms join
  // the field's rows complemented and the whole sum must be 0 modulo 63 and
  // 127. Two rows x and y of n bits sum to 0 modulo 2^n - 1 exactly when
  // y = ~x or both are 0 or both are all ones, so no carry is propagated.
  localparam int ROWS63 = (WIDTH + 5) / 6;
  localparam int ROWS127 = (WIDTH + 6) / 7;
  localparam int ALL63 = 6 * (ROWS63 + TERMS);
  localparam int ALL127 = 7 * (ROWS127 + TERMS);

  logic [ALL63-1:0] field63;
  logic [ALL127-1:0] field127;

  assign field63[6*ROWS63-1:0] = (6 * ROWS63)'(value);
  assign field127[7*ROWS127-1:0] = (7 * ROWS127)'(value);

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    assign field63[6*(ROWS63+t) +: 6] = ~expected[t].r63;
    assign field127[7*(ROWS127+t) +: 7] = ~expected[t].r127;
  end

  logic [5:0] sum63;
  logic [5:0] carry63;
  logic [6:0] sum127;
  logic [6:0] carry127;

  exu_fp_mod_rows #(
    .WIDTH(ALL63),
    .CHUNK(6)
  ) u_rows63 (
    .value(field63),
    .row_sum(sum63),
    .row_carry(carry63)
  );

  exu_fp_mod_rows #(
    .WIDTH(ALL127),
    .CHUNK(7)
  ) u_rows127 (
    .value(field127),
    .row_sum(sum127),
    .row_carry(carry127)
  );

  logic zero63;
  logic zero127;

  assign zero63 = (sum63 == ~carry63) | ((sum63 | carry63) == '0) | ((sum63 & carry63) == '1);
  assign zero127 = (sum127 == ~carry127) | ((sum127 | carry127) == '0) | ((sum127 & carry127) == '1);
  assign mismatch = ~(zero63 & zero127);

endmodule
