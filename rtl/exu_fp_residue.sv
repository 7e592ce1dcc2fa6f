// Residues mod 63 and 127 of an unsigned field
module exu_fp_residue #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output exu_pkg::res_t    res
);

  exu_fp_mod_tree #(
    .WIDTH(WIDTH),
    .CHUNK(6)
  ) u_mod63 (
    .value(value),
    .residue(res.r63)
  );

  exu_fp_mod_tree #(
    .WIDTH(WIDTH),
    .CHUNK(7)
  ) u_mod127 (
    .value(value),
    .residue(res.r127)
  );

endmodule
