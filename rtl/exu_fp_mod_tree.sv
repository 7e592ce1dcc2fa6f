// Residue modulo 2^CHUNK - 1 of an unsigned field. One end-around-carry add
// finishes the carry-save rows, and the all-ones code of zero maps to zero.
module exu_fp_mod_tree #(
  parameter int WIDTH = 32,
  parameter int CHUNK = 6
) (
  input  logic [WIDTH-1:0] value,
  output logic [CHUNK-1:0] residue
);

  logic [CHUNK-1:0] row_sum;
  logic [CHUNK-1:0] row_carry;

  exu_fp_mod_rows #(
    .WIDTH(WIDTH),
    .CHUNK(CHUNK)
  ) u_rows (
    .value(value),
    .row_sum(row_sum),
    .row_carry(row_carry)
  );

  // Both sums are formed and the carry out picks one
  logic [CHUNK:0] total;
  logic [CHUNK-1:0] total_plus_one;
  logic [CHUNK-1:0] wrapped;

  assign total = {1'b0, row_sum} + {1'b0, row_carry};
  assign total_plus_one = row_sum + row_carry + CHUNK'(1);
  assign wrapped = total[CHUNK] ? total_plus_one : total[CHUNK-1:0];
  assign residue = (&wrapped) ? '0 : wrapped;

endmodule
