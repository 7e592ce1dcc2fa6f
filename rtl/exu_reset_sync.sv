// Reset synchronizer: the raw reset level is sampled like data, so no flop has an asynchronous reset
module exu_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic early_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_async_n};
  end

  assign early_n = stage[STAGES-2];
  assign rst_n = stage[STAGES-1];

endmodule
