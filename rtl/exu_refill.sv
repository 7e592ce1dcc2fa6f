// Refill bus pass-through, three register stages
module exu_refill (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [31:0]  out_ctrl
);

  logic [255:0] first_data;
  logic [31:0] first_ctrl;
  logic [255:0] second_data;
  logic [31:0] second_ctrl;

  always_ff @(posedge clk) begin
    first_data <= in_data;
    first_ctrl <= in_ctrl;
    second_data <= first_data;
    second_ctrl <= first_ctrl;
    out_data <= second_data;
    out_ctrl <= second_ctrl;
  end

endmodule
