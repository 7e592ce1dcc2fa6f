// Sum of residues as one carry-save tree and one end-around-carry add
module exu_fp_res_sum
  import exu_pkg::*;
#(
  parameter int TERMS = 3
) (
  input  res_t [TERMS-1:0] terms,
  output res_t             sum
);

  logic [6*TERMS-1:0] field63;
  logic [7*TERMS-1:0] field127;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    assign field63[6*t +: 6] = terms[t].r63;
    assign field127[7*t +: 7] = terms[t].r127;
  end

  exu_fp_mod_tree #(
    .WIDTH(6 * TERMS),
    .CHUNK(6)
  ) u_mod63 (
    .value(field63),
    .residue(sum.r63)
  );

  exu_fp_mod_tree #(
    .WIDTH(7 * TERMS),
    .CHUNK(7)
  ) u_mod127 (
    .value(field127),
    .residue(sum.r127)
  );

endmodule
