// Carry-save reduction of a field modulo 2^CHUNK - 1. The field is cut into
// CHUNK-bit rows, and each carry that leaves the top of a row re-enters at
// its bottom (2^CHUNK = 1 modulo 2^CHUNK - 1), so every row stays CHUNK bits
// wide. Two rows remain, whose sum is congruent to the field.
module exu_fp_mod_rows #(
  parameter int WIDTH = 32,
  parameter int CHUNK = 6
) (
  input  logic [WIDTH-1:0] value,
  output logic [CHUNK-1:0] row_sum,
  output logic [CHUNK-1:0] row_carry
);

  localparam int ROWS = (WIDTH + CHUNK - 1) / CHUNK;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int i = 0; i < levels; i++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + (count % 3);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  logic [ROWS*CHUNK-1:0] padded;

  assign padded = (ROWS * CHUNK)'(value);

  // Carry-save levels
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [COUNT-1:0][CHUNK-1:0] rows;
    if (l == 0) begin : g_input
      assign rows = padded;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [CHUNK-1:0] x;
        logic [CHUNK-1:0] y;
        logic [CHUNK-1:0] z;
        logic [CHUNK-1:0] carry;
        assign x = g_level[l-1].rows[3*g];
        assign y = g_level[l-1].rows[3*g+1];
        assign z = g_level[l-1].rows[3*g+2];
        assign carry = (x & y) | (x & z) | (y & z);
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = {carry[CHUNK-2:0], carry[CHUNK-1]};
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign rows[2*GROUPS+k] = g_level[l-1].rows[3*GROUPS+k];
      end
    end
  end

  assign row_sum = g_level[LEVELS].rows[0];

  if (FINAL_ROWS > 1) begin : g_two_rows
    assign row_carry = g_level[LEVELS].rows[1];
  end else begin : g_one_row
    assign row_carry = '0;
  end

endmodule
