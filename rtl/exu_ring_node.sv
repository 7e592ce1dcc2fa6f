// Ring register node, ring_clk side of the configuration and error-count crossings.
// Each packet is registered once on its way through, and a WRITE or READ for this node leaves as
// WRITE_ACK or READ_RESP carrying the register value. A write marks the image pending, and the
// image is copied into a capture register only while the req/ack handshake is idle, so the core
// side always loads a whole image. The error count arrives from core_clk on a second handshake.
module exu_ring_node
  import exu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        cfg_req,
  input  logic        cfg_ack_synced,
  input  logic        core_loaded_synced,
  output logic [3:0]  send_sleep_en,
  output logic [7:0]  send_miss_weight,
  output logic [47:0] send_break_even,
  output logic [15:0] send_ramp,
  output logic        send_clear,
  output logic        send_epoch,

  input  logic        count_req_synced,
  input  logic [15:0] count_value,
  input  logic        count_epoch,
  output logic        count_ack
);

  // Packet fields
  logic [1:0] in_kind;
  logic [5:0] in_node;
  logic [7:0] in_address;
  logic [11:0] in_value;

  assign in_kind = ring_in_data[31:30];
  assign in_node = ring_in_data[29:24];
  assign in_address = ring_in_data[23:16];
  assign in_value = ring_in_data[11:0];

  logic addressed;
  logic write_hit;
  logic read_hit;

  assign addressed = ring_in_valid && (in_node == RING_NODE_ID);
  assign write_hit = addressed && (in_kind == RING_WRITE);
  assign read_hit = addressed && (in_kind == RING_READ);

  // Address decode
  logic id_select;
  logic sleep_en_select;
  logic miss_weight_select;
  logic [UNIT_TYPES-1:0] break_even_select;
  logic [UNIT_TYPES-1:0] ramp_select;
  logic err_count_select;

  assign id_select = in_address == RING_ADDR_ID;
  assign sleep_en_select = in_address == RING_ADDR_SLEEP_EN;
  assign miss_weight_select = in_address == RING_ADDR_MISS_WEIGHT;
  assign err_count_select = in_address == RING_ADDR_ERR_COUNT;

  for (genvar u = 0; u < UNIT_TYPES; u++) begin : g_select
    assign break_even_select[u] = in_address == RING_ADDR_BREAK_EVEN + 8'(u);
    assign ramp_select[u] = in_address == RING_ADDR_RAMP + 8'(u);
  end

  logic clear_write;
  logic config_write;

  assign clear_write = write_hit && err_count_select;
  assign config_write = write_hit && (sleep_en_select || miss_weight_select || (|break_even_select) || (|ramp_select) || err_count_select);

  // Register image
  logic [3:0] sleep_en;
  logic [7:0] miss_weight;
  logic [UNIT_TYPES-1:0][11:0] break_even;
  logic [UNIT_TYPES-1:0][3:0] ramp;
  logic [15:0] err_count;

  logic [3:0] sleep_en_next;
  logic [7:0] miss_weight_next;
  logic [UNIT_TYPES-1:0][11:0] break_even_next;
  logic [UNIT_TYPES-1:0][3:0] ramp_next;
  logic [15:0] err_count_next;

  // Error count from core_clk
  logic clear_request;
  logic clear_epoch;
  logic count_load;
  logic count_accept;

  // A count is taken only if the core had already applied our latest clear when it captured it.
  // Counts captured before that carry the old epoch and are dropped, so a read after a clear
  // never shows the old count again.
  assign count_load = count_req_synced && !count_ack;
  assign count_accept = count_load && !clear_request && (count_epoch == clear_epoch);

  always_comb begin
    sleep_en_next = sleep_en;
    miss_weight_next = miss_weight;
    break_even_next = break_even;
    ramp_next = ramp;
    err_count_next = err_count;

    if (write_hit && sleep_en_select) begin
      sleep_en_next = in_value[3:0];
    end
    if (write_hit && miss_weight_select) begin
      miss_weight_next = in_value[7:0];
    end
    for (int u = 0; u < UNIT_TYPES; u++) begin
      if (write_hit && break_even_select[u]) begin
        break_even_next[u] = in_value[11:0];
      end
      if (write_hit && ramp_select[u]) begin
        ramp_next[u] = in_value[3:0];
      end
    end

    // The count reads 0 while the core side has not loaded since its reset
    if (clear_write || !core_loaded_synced) begin
      err_count_next = '0;
    end else if (count_accept) begin
      err_count_next = count_value;
    end
  end

  // Answer, the value after any write
  logic [15:0] answer;

  always_comb begin
    answer = '0;
    if (id_select) begin
      answer = RING_ID_VALUE;
    end
    if (sleep_en_select) begin
      answer = {12'b0, sleep_en_next};
    end
    if (miss_weight_select) begin
      answer = {8'b0, miss_weight_next};
    end
    for (int u = 0; u < UNIT_TYPES; u++) begin
      if (break_even_select[u]) begin
        answer = {4'b0, break_even_next[u]};
      end
      if (ramp_select[u]) begin
        answer = {12'b0, ramp_next[u]};
      end
    end
    if (err_count_select) begin
      answer = err_count_next;
    end
  end

  // Forwarding register
  logic [31:0] out_next;

  always_comb begin
    out_next = ring_in_data;
    if (write_hit) begin
      out_next = {RING_WRITE_ACK, in_node, in_address, answer};
    end else if (read_hit) begin
      out_next = {RING_READ_RESP, in_node, in_address, answer};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_next;
    end
  end

  // Configuration handshake
  logic pending;
  logic send;

  assign send = ring_rst_n && !cfg_req && !cfg_ack_synced && (pending || !core_loaded_synced);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sleep_en <= SLEEP_EN_RESET;
      miss_weight <= MISS_WEIGHT_RESET;
      break_even <= {UNIT_TYPES{BREAK_EVEN_RESET}};
      ramp <= {UNIT_TYPES{RAMP_RESET}};
      err_count <= '0;
      pending <= 1'b1;
      clear_request <= 1'b0;
      clear_epoch <= 1'b0;
      cfg_req <= 1'b0;
      count_ack <= 1'b0;
    end else begin
      sleep_en <= sleep_en_next;
      miss_weight <= miss_weight_next;
      break_even <= break_even_next;
      ramp <= ramp_next;
      err_count <= err_count_next;

      if (config_write) begin
        pending <= 1'b1;
      end else if (send) begin
        pending <= 1'b0;
      end

      if (clear_write) begin
        clear_request <= 1'b1;
      end else if (send) begin
        clear_request <= 1'b0;
      end

      if (send) begin
        clear_epoch <= clear_epoch ^ clear_request;
      end

      if (send) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_synced) begin
        cfg_req <= 1'b0;
      end

      count_ack <= count_req_synced;
    end
  end

  // Capture register, frozen until the handshake is idle again
  always_ff @(posedge ring_clk) begin
    if (send) begin
      send_sleep_en <= sleep_en;
      send_miss_weight <= miss_weight;
      send_break_even <= break_even;
      send_ramp <= ramp;
      send_epoch <= clear_epoch ^ clear_request;
    end
  end

  // The clear flag gets a reset so that the core's error count never chooses on an unknown after power-up.
  // The core loads it only after a send, so the reset value is never used.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_clear <= 1'b0;
    end else if (send) begin
      send_clear <= clear_request;
    end
  end

endmodule
