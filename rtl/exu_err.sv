// Error collection: lane write-back mismatches, store element failures and poisoned load completions
module exu_err
  import exu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0]        lane_multi,
  input  logic [LANES*3-1:0]      lane_unit,
  input  logic [LANES*5-1:0]      lane_reg,
  input  logic [LANES*BANK_W-1:0] lane_bank,

  input  logic                    st_valid,
  input  logic [LANES-1:0]        st_lanes,
  input  logic [4:0]              st_reg,
  input  logic [3:0]              st_element,

  input  logic                    ld_valid,
  input  logic [LANES-1:0]        ld_lanes,
  input  logic [4:0]              ld_reg,

  output logic                    iss_err_valid,
  output logic [16:0]             iss_err_info
);

  logic [LANES-1:0] lanes;
  logic [2:0]       source;
  logic [4:0]       register;
  logic [3:0]       element;
  logic             overflow;
  logic [1:0]       events;
  logic             any;
  logic [16:0]      info;

  // Lowest lane first, then the store, then the load
  always_comb begin
    source = SRC_LOAD;
    register = ld_reg;
    element = '0;
    if (st_valid) begin
      source = SRC_STORE;
      register = st_reg;
      element = st_element;
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_valid[l]) begin
        source = lane_unit[3*l +: 3];
        register = lane_reg[5*l +: 5];
        element = 4'(int'(lane_bank[BANK_W*l +: BANK_W]) * LANES + l);
      end
    end
  end

  // More than one error event in the cycle
  always_comb begin
    events = 2'(lane_valid != '0) + 2'(st_valid) + 2'(ld_valid);
    overflow = (events > 2'd1) || ((lane_valid & (lane_valid - 1'b1)) != '0) || ((lane_valid & lane_multi) != '0)
               || ((st_lanes & (st_lanes - 1'b1)) != '0);
    lanes = lane_valid | (st_valid ? st_lanes : '0) | (ld_valid ? ld_lanes : '0);
    any = (lane_valid != '0) || st_valid || ld_valid;
    info = '0;
    if (any) begin
      info[LANES-1:0] = lanes;
      info[6:4] = source;
      info[11:7] = register;
      info[15:12] = element;
      info[16] = overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_err_valid <= 1'b0;
      iss_err_info <= '0;
    end else begin
      iss_err_valid <= any;
      iss_err_info <= info;
    end
  end

endmodule
