// Configuration shadow and error counter, core_clk side of the ring crossings.
// The shadow takes the ring's capture register on the rise of the synchronized request and acknowledges
// by following that request, so the outputs change only at a load or a reset. The saturating error count
// is captured whenever its own handshake is idle and sent back to the ring side.
module exu_cfg_shadow
  import exu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cfg_req_synced,
  output logic        cfg_ack,
  input  logic [3:0]  send_sleep_en,
  input  logic [7:0]  send_miss_weight,
  input  logic [47:0] send_break_even,
  input  logic [15:0] send_ramp,
  input  logic        send_clear,
  input  logic        send_epoch,

  output logic [3:0]  cfg_sleep_en,
  output logic [7:0]  cfg_miss_weight,
  output logic [47:0] cfg_break_even,
  output logic [15:0] cfg_ramp,
  output logic        cfg_loaded,

  input  logic        err_event,
  output logic        count_req,
  input  logic        count_ack_synced,
  output logic [15:0] count_value,
  output logic        count_epoch
);

  // Shadow load
  logic load;
  logic shadow_epoch;

  assign load = cfg_req_synced && !cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_sleep_en <= SLEEP_EN_RESET;
      cfg_miss_weight <= MISS_WEIGHT_RESET;
      cfg_break_even <= {UNIT_TYPES{BREAK_EVEN_RESET}};
      cfg_ramp <= {UNIT_TYPES{RAMP_RESET}};
      cfg_loaded <= 1'b0;
      shadow_epoch <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_synced;
      if (load) begin
        cfg_sleep_en <= send_sleep_en;
        cfg_miss_weight <= send_miss_weight;
        cfg_break_even <= send_break_even;
        cfg_ramp <= send_ramp;
        cfg_loaded <= 1'b1;
        shadow_epoch <= send_epoch;
      end
    end
  end

  // Saturating error count
  logic [15:0] err_total;
  logic count_clear;

  assign count_clear = load && send_clear;

  // An event in the cycle of a clear is counted after it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_total <= '0;
    end else if (count_clear) begin
      err_total <= {15'b0, err_event};
    end else if (err_event && !(&err_total)) begin
      err_total <= err_total + 16'd1;
    end
  end

  // Count handshake
  logic count_send;

  assign count_send = core_rst_n && !count_req && !count_ack_synced;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_req <= 1'b0;
    end else if (count_send) begin
      count_req <= 1'b1;
    end else if (count_ack_synced) begin
      count_req <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (count_send) begin
      count_value <= err_total;
      count_epoch <= shadow_epoch;
    end
  end

endmodule
