// Leading-zero count of a 32-bit word, built as a log tree
module exu_fp_lzc (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  logic [15:0] pair_any;
  logic [15:0] pair_count;
  logic [7:0] quad_any;
  logic [7:0][1:0] quad_count;
  logic [3:0] oct_any;
  logic [3:0][2:0] oct_count;
  logic [1:0] half_any;
  logic [1:0][3:0] half_count;

  // Groups are numbered from the least significant end
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_any[i] = value[2*i+1] | value[2*i];
      pair_count[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_any[i] = pair_any[2*i+1] | pair_any[2*i];
      quad_count[i] = pair_any[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      oct_any[i] = quad_any[2*i+1] | quad_any[2*i];
      oct_count[i] = quad_any[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      half_any[i] = oct_any[2*i+1] | oct_any[2*i];
      half_count[i] = oct_any[2*i+1] ? {1'b0, oct_count[2*i+1]} : {1'b1, oct_count[2*i]};
    end
  end

  assign count = half_any[1] ? {1'b0, half_count[1]} : {1'b1, half_count[0]};
  assign zero = ~(half_any[1] | half_any[0]);

endmodule
