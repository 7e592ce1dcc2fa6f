// Store link: beat assembly from the lanes, store buffer, store credits and store errors.
// A store reserves buffer room for all its beats at dispatch, so its reads never wait. The lanes' st registers
// hold bank k in D+6+k and the top's registers in D+7+k, where the elements are checked, zeroed beyond the
// length and packed into beats, which leave the buffer while store credits allow.
module exu_lsu_store
  import exu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                lsu_st_credit,
  output logic                lsu_st_valid,
  output logic [127:0]        lsu_st_data,
  output logic                lsu_st_err,

  input  logic                accept_ok,
  input  logic                link_ok,
  input  logic                link_up,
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
  logic [BANK_CW-1:0] capture_bank;
  logic [2:0]         capture_beats;
  logic [4:0]         capture_length;
  logic [4:0]         capture_vs3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      capture_bank <= '0;
    end else if (stage_valid[STAGES-1]) begin
      capture_active <= 1'b1;
      capture_bank <= '0;
    end else if (capture_active) begin
      capture_active <= (capture_bank != BANK_CW'(NB - 1));
      capture_bank <= capture_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      capture_beats <= stage_beats[STAGES-1];
      capture_length <= stage_length[STAGES-1];
      capture_vs3 <= stage_vs3[STAGES-1];
    end
  end

  // Element check and beat assembly
  logic [LANES-1:0] active;
  logic [LANES-1:0] failed;
  logic [127:0]     assembly;
  logic             assembly_err;
  logic [127:0]     beat_word;
  logic             beat_err;
  logic             beat_done;
  logic             beat_write;
  logic             beat_drop;

  always_comb begin
    int slot;
    beat_word = assembly;
    beat_err = assembly_err;
    for (int l = 0; l < LANES; l++) begin
      active[l] = capture_active && ((int'(capture_bank) * LANES + l) < int'(capture_length));
      failed[l] = active[l] && lane_err[l];
      slot = (int'(capture_bank) % BANKS_PER_BEAT) * LANES + l;
      beat_word[32*slot +: 32] = active[l] ? lane_data[32*l +: 32] : 32'd0;
    end
    beat_err = beat_err || (failed != '0);
    beat_done = capture_active && ((int'(capture_bank) % BANKS_PER_BEAT) == BANKS_PER_BEAT - 1)
                && ((int'(capture_bank) / BANKS_PER_BEAT) < int'(capture_beats));
    beat_write = beat_done && link_up && !flush_start;
    beat_drop = beat_done && !(link_up && !flush_start);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly <= '0;
      assembly_err <= 1'b0;
    end else if (capture_active) begin
      assembly <= beat_done ? 128'd0 : beat_word;
      assembly_err <= beat_done ? 1'b0 : beat_err;
    end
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

  // Store buffer and credits
  logic [128:0]        buffer [DEPTH];
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W:0]      held;
  logic [PTR_W:0]      reserved;
  logic [CREDIT_W-1:0] credits;
  logic                send;

  assign send = (held != '0) && (credits != '0) && link_ok;
  assign st_room = (reserved + (PTR_W+1)'(head_beats)) <= (PTR_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (beat_write) begin
      buffer[write_ptr] <= {beat_err, beat_word};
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
      if (flush_start) begin
        write_ptr <= '0;
        read_ptr <= '0;
        held <= '0;
        reserved <= reserved + (st_go ? (PTR_W+1)'(head_beats) : '0) - held - (PTR_W+1)'(beat_drop);
      end else begin
        write_ptr <= write_ptr + PTR_W'(beat_write);
        read_ptr <= read_ptr + PTR_W'(send);
        held <= held + (PTR_W+1)'(beat_write) - (PTR_W+1)'(send);
        reserved <= reserved + (st_go ? (PTR_W+1)'(head_beats) : '0) - (PTR_W+1)'(send) - (PTR_W+1)'(beat_drop);
      end
      if (!link_ok) begin
        credits <= CREDIT_W'(ST_CREDITS);
      end else begin
        credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_seen && accept_ok);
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
        lsu_st_err <= buffer[read_ptr][128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lsu_st_data <= buffer[read_ptr][127:0];
    end
  end

  assign empty = (reserved == '0) && (stage_valid == '0) && !capture_active;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_write && !send && (held == (PTR_W+1)'(DEPTH))))
        else $error("store buffer overflow");
      assert (!(link_ok && credit_seen && accept_ok && !send && (credits == CREDIT_W'(ST_CREDITS))))
        else $error("store credit returned beyond the agreed depth");
    end
  end

endmodule
