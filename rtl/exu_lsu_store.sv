// Store link: beat assembly from the lanes, store buffer, store credits and store errors.
// A store reserves buffer room for all its beats at dispatch, so its reads never wait. The lanes' st registers
// hold bank k in D+6+k and the top's registers in D+7+k, where the elements are checked, zeroed beyond the
// length and packed into beats, which leave the buffer while store credits allow. The buffer and the data output
// register are cut into one slice per lane, whose write, read and send controls are registers of their own,
// computed a cycle ahead from the shared counts.
module exu_lsu_store
  import exu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                early_n,

  input  logic                lsu_st_credit,
  input  logic                lsu_peer_up,
  output logic                lsu_st_valid,
  output logic [127:0]        lsu_st_data,
  output logic                lsu_st_err,

  input  logic                accept_ok,
  input  logic                link_ok,
  input  logic                link_up,
  input  logic                link_up_next,
  input  logic                flush_start,

  input  logic [2:0]          head_beats,
  output logic                st_room,
  input  logic                st_go,
  input  logic [4:0]          st_vs3,
  input  logic [4:0]          st_length,

  input  logic [LANES*32-1:0] lane_data,
  input  logic [LANES-1:0]    lane_err,

  output logic                err_valid,
  output logic [LANES-1:0]    err_lanes,
  output logic [4:0]          err_reg,
  output logic [3:0]          err_element,

  output logic                empty
);

  localparam int DEPTH = ST_BUF_BEATS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(ST_CREDITS + 1);
  localparam int BANKS_PER_BEAT = 4 / LANES;
  localparam int BANK_CW = (NB > 1) ? $clog2(NB) : 1;
  // Capture in D+7+k, one cycle after the lane's st register
  localparam int STAGES = OFS_ST_LANE_OUT;

  // Port register
  logic credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
    end else begin
      credit_seen <= lsu_st_credit;
    end
  end

  // Dispatch delay line
  logic [STAGES-1:0] stage_valid;
  logic [2:0]        stage_beats [STAGES];
  logic [4:0]        stage_length [STAGES];
  logic [4:0]        stage_vs3 [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], st_go};
    end
  end

  always_ff @(posedge clk) begin
    stage_beats[0] <= head_beats;
    stage_length[0] <= st_length;
    stage_vs3[0] <= st_vs3;
    for (int s = 1; s < STAGES; s++) begin
      stage_beats[s] <= stage_beats[s-1];
      stage_length[s] <= stage_length[s-1];
      stage_vs3[s] <= stage_vs3[s-1];
    end
  end

  // Capture schedule
  logic               capture_active;
  logic               capture_active_next;
  logic [BANK_CW-1:0] capture_bank;
  logic [BANK_CW-1:0] capture_bank_next;
  logic [2:0]         capture_beats;
  logic [2:0]         capture_beats_next;
  logic [4:0]         capture_length;
  logic [4:0]         capture_length_next;
  logic [4:0]         capture_vs3;

  always_comb begin
    capture_active_next = capture_active;
    capture_bank_next = capture_bank;
    capture_beats_next = capture_beats;
    capture_length_next = capture_length;
    if (stage_valid[STAGES-1]) begin
      capture_active_next = 1'b1;
      capture_bank_next = '0;
      capture_beats_next = stage_beats[STAGES-1];
      capture_length_next = stage_length[STAGES-1];
    end else if (capture_active) begin
      capture_active_next = (capture_bank != BANK_CW'(NB - 1));
      capture_bank_next = capture_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      capture_bank <= '0;
    end else begin
      capture_active <= capture_active_next;
      capture_bank <= capture_bank_next;
    end
  end

  always_ff @(posedge clk) begin
    capture_beats <= capture_beats_next;
    capture_length <= capture_length_next;
    if (stage_valid[STAGES-1]) begin
      capture_vs3 <= stage_vs3[STAGES-1];
    end
  end

  // Element check
  // Each lane's active flag is registered a cycle ahead, beside the lane's store registers.
  logic [LANES-1:0] active;
  logic [LANES-1:0] failed;
  logic             beat_done;
  logic             beat_done_next;
  logic             beat_write;
  logic             beat_drop;

  for (genvar l = 0; l < LANES; l++) begin : g_active
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[l] <= 1'b0;
      end else begin
        active[l] <= capture_active_next && ((int'(capture_bank_next) * LANES + l) < int'(capture_length_next));
      end
    end
  end

  assign failed = active & lane_err;

  always_comb begin
    beat_done_next = capture_active_next && ((int'(capture_bank_next) % BANKS_PER_BEAT) == BANKS_PER_BEAT - 1)
                     && ((int'(capture_bank_next) / BANKS_PER_BEAT) < int'(capture_beats_next));
    beat_done = capture_active && ((int'(capture_bank) % BANKS_PER_BEAT) == BANKS_PER_BEAT - 1)
                && ((int'(capture_bank) / BANKS_PER_BEAT) < int'(capture_beats));
    beat_write = beat_done && link_up && !flush_start;
    beat_drop = beat_done && !(link_up && !flush_start);
  end

  // First failing element of the cycle
  always_comb begin
    err_valid = (failed != '0);
    err_lanes = failed;
    err_reg = capture_vs3;
    err_element = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (failed[l]) begin
        err_element = 4'(int'(capture_bank) * LANES + l);
      end
    end
  end

  // Store bookkeeping and credits
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    write_ptr_next;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W-1:0]    read_ptr_next;
  logic [PTR_W:0]      held;
  logic [PTR_W:0]      held_next;
  logic [PTR_W:0]      reserved;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                send;

  assign send = (held != '0) && (credits != '0) && link_ok;
  assign st_room = (reserved + (PTR_W+1)'(head_beats)) <= (PTR_W+1)'(DEPTH);

  always_comb begin
    if (flush_start) begin
      write_ptr_next = '0;
      read_ptr_next = '0;
      held_next = '0;
    end else begin
      write_ptr_next = write_ptr + PTR_W'(beat_write);
      read_ptr_next = read_ptr + PTR_W'(send);
      held_next = held + (PTR_W+1)'(beat_write) - (PTR_W+1)'(send);
    end
    if (!link_ok) begin
      credits_next = CREDIT_W'(ST_CREDITS);
    end else begin
      credits_next = credits - CREDIT_W'(send) + CREDIT_W'(credit_seen && accept_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      held <= '0;
      reserved <= '0;
      credits <= CREDIT_W'(ST_CREDITS);
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr_next;
      held <= held_next;
      credits <= credits_next;
      if (flush_start) begin
        reserved <= reserved + (st_go ? (PTR_W+1)'(head_beats) : '0) - held - (PTR_W+1)'(beat_drop);
      end else begin
        reserved <= reserved + (st_go ? (PTR_W+1)'(head_beats) : '0) - (PTR_W+1)'(send) - (PTR_W+1)'(beat_drop);
      end
    end
  end

  // Beat error flags
  // One flag per entry, kept beside the shared pointers so that lsu_st_err is chosen from nearby registers.
  logic             beat_err;
  logic             assembly_err;
  logic [DEPTH-1:0] entry_err;

  assign beat_err = assembly_err || (failed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_err <= 1'b0;
    end else if (capture_active) begin
      assembly_err <= beat_done ? 1'b0 : beat_err;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_done && (write_ptr == PTR_W'(i))) begin
        entry_err[i] <= beat_err;
      end
    end
  end

  // Buffer slices
  // Slice l holds word s*LANES + l of every beat for slot s. A finished beat is written into the entry at the
  // write pointer even when it is dropped, which is harmless because that entry is free and the pointer does
  // not move.
  for (genvar l = 0; l < LANES; l++) begin : g_slice
    logic [32*BANKS_PER_BEAT-1:0] buffer [DEPTH];
    logic [DEPTH-1:0]             write_enable;
    logic [DEPTH-1:0]             read_select;
    logic [32*BANKS_PER_BEAT-1:0] word;
    logic [32*BANKS_PER_BEAT-1:0] read_word;
    logic                         peer_up;
    logic                         link_up_copy;
    logic                         filled;
    logic                         credited;
    logic                         slice_send;

    // Word assembly
    assign word[32*(BANKS_PER_BEAT-1) +: 32] = active[l] ? lane_data[32*l +: 32] : 32'd0;

    if (BANKS_PER_BEAT > 1) begin : g_assembly
      logic [32*(BANKS_PER_BEAT-1)-1:0] assembly;

      always_ff @(posedge clk) begin
        for (int s = 0; s < BANKS_PER_BEAT - 1; s++) begin
          if (capture_active && ((int'(capture_bank) % BANKS_PER_BEAT) == s)) begin
            assembly[32*s +: 32] <= word[32*(BANKS_PER_BEAT-1) +: 32];
          end
        end
      end

      assign word[32*(BANKS_PER_BEAT-1)-1:0] = assembly;
    end

    // Write
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        write_enable[i] <= beat_done_next && (write_ptr_next == PTR_W'(i));
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_enable[i]) begin
          buffer[i] <= word;
        end
      end
    end

    // Read and send
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= DEPTH'(1);
        peer_up <= 1'b0;
        filled <= 1'b0;
        credited <= 1'b1;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          read_select[i] <= (read_ptr_next == PTR_W'(i));
        end
        peer_up <= lsu_peer_up;
        filled <= (held_next != '0);
        credited <= (credits_next != '0);
      end
    end

    always_ff @(posedge clk) begin
      if (!early_n) begin
        link_up_copy <= 1'b0;
      end else begin
        link_up_copy <= link_up_next;
      end
    end

    always_comb begin
      read_word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        read_word = read_word | (read_select[i] ? buffer[i] : '0);
      end
    end

    assign slice_send = filled && credited && peer_up && link_up_copy;

    always_ff @(posedge clk) begin
      if (slice_send) begin
        for (int s = 0; s < BANKS_PER_BEAT; s++) begin
          lsu_st_data[32*(s*LANES + l) +: 32] <= read_word[32*s +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_st_valid <= 1'b0;
      lsu_st_err <= 1'b0;
    end else begin
      lsu_st_valid <= send;
      if (send) begin
        lsu_st_err <= entry_err[read_ptr];
      end
    end
  end

  assign empty = (reserved == '0) && (stage_valid == '0) && !capture_active;

  // Assertion state only. It starts clear and is set after 16 cycles in reset, by when a random start has left
  // the reset synchronizer, so that the checks never judge the state from before the first reset.
  logic [4:0] reset_cycles = 5'd0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd16) begin
      checks_on <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(beat_write && !send && (held == (PTR_W+1)'(DEPTH))))
        else $error("store buffer overflow");
      assert (!(link_ok && credit_seen && accept_ok && !send && (credits == CREDIT_W'(ST_CREDITS))))
        else $error("store credit returned beyond the agreed depth");
    end
  end

endmodule
