// Ring node with its configuration and error-count crossings to core_clk
module exu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [3:0]  cfg_sleep_en,
  output logic [7:0]  cfg_miss_weight,
  output logic [47:0] cfg_break_even,
  output logic [15:0] cfg_ramp,
  output logic        cfg_loaded,
  input  logic        err_event
);

  logic cfg_req;
  logic cfg_req_synced;
  logic cfg_ack;
  logic cfg_ack_synced;
  logic core_loaded_synced;
  logic [3:0] send_sleep_en;
  logic [7:0] send_miss_weight;
  logic [47:0] send_break_even;
  logic [15:0] send_ramp;
  logic send_clear;
  logic send_epoch;

  logic count_req;
  logic count_req_synced;
  logic count_ack;
  logic count_ack_synced;
  logic [15:0] count_value;
  logic count_epoch;

  exu_ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cfg_req            (cfg_req),
    .cfg_ack_synced     (cfg_ack_synced),
    .core_loaded_synced (core_loaded_synced),
    .send_sleep_en      (send_sleep_en),
    .send_miss_weight   (send_miss_weight),
    .send_break_even    (send_break_even),
    .send_ramp          (send_ramp),
    .send_clear         (send_clear),
    .send_epoch         (send_epoch),
    .count_req_synced   (count_req_synced),
    .count_value        (count_value),
    .count_epoch        (count_epoch),
    .count_ack          (count_ack)
  );

  // Neither acknowledge synchronizer is reset, so a crossing in flight when its sender is reset
  // still ends with the acknowledge low before a new capture is taken.

  // Ring to core
  exu_sync #(.STAGES(2), .WIDTH(1)) u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_synced)
  );

  exu_sync #(.STAGES(2), .WIDTH(1)) u_count_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (count_ack),
    .q     (count_ack_synced)
  );

  // Core to ring
  exu_sync #(.STAGES(2), .WIDTH(1)) u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_synced)
  );

  exu_sync #(.STAGES(2), .WIDTH(1)) u_loaded_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_loaded),
    .q     (core_loaded_synced)
  );

  exu_sync #(.STAGES(2), .WIDTH(1)) u_count_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (count_req),
    .q     (count_req_synced)
  );

  exu_cfg_shadow u_shadow (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_req_synced   (cfg_req_synced),
    .cfg_ack          (cfg_ack),
    .send_sleep_en    (send_sleep_en),
    .send_miss_weight (send_miss_weight),
    .send_break_even  (send_break_even),
    .send_ramp        (send_ramp),
    .send_clear       (send_clear),
    .send_epoch       (send_epoch),
    .cfg_sleep_en     (cfg_sleep_en),
    .cfg_miss_weight  (cfg_miss_weight),
    .cfg_break_even   (cfg_break_even),
    .cfg_ramp         (cfg_ramp),
    .cfg_loaded       (cfg_loaded),
    .err_event        (err_event),
    .count_req        (count_req),
    .count_ack_synced (count_ack_synced),
    .count_value      (count_value),
    .count_epoch      (count_epoch)
  );

endmodule
