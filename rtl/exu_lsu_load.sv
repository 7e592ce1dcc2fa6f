// Load link: beat buffer, element stream to the lanes and load credits.
// Beats from the load-store unit are written into an LD_BUF_BEATS deep buffer and counted as available until a
// load claims them at dispatch. The claimed beats are read out one bank a cycle so that each lane's ld register
// holds bank k in D+6+k, and every beat's credit is returned two cycles before its last read. The buffer is cut
// into one slice per lane, each with its own registered write enables and read selects.
module exu_lsu_load
  import exu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_n,

  input  logic               lsu_ld_valid,
  input  logic [127:0]       lsu_ld_data,
  output logic               lsu_ld_credit,

  input  logic               accept_ok,
  input  logic               link_ok,
  input  logic               flush_start,
  input  logic               flushing,

  input  logic [2:0]         head_beats,
  output logic               ld_have,
  input  logic               ld_go,
  input  logic               ld_poison,
  input  logic [4:0]         ld_vd,
  input  logic [4:0]         ld_length,

  output logic [LANES*32-1:0] lane_data,
  output logic [LANES-1:0]    lane_poison,

  output logic               err_valid,
  output logic [LANES-1:0]   err_lanes,
  output logic [4:0]         err_reg,

  output logic               empty
);

  localparam int DEPTH = LD_BUF_BEATS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int BANKS_PER_BEAT = 4 / LANES;
  localparam int BANK_CW = (NB > 1) ? $clog2(NB) : 1;
  // Read in D+5+k so that the top's ld register holds bank k in D+6+k
  localparam int READ_DELAY = OFS_LD_LANE_IN - 2;
  localparam int CREDIT_DELAY = READ_DELAY - 2;
  localparam int STAGES = READ_DELAY - 1;

  // Port register
  logic         beat_seen;
  logic [127:0] beat_data;
  logic         accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_seen <= 1'b0;
    end else begin
      beat_seen <= lsu_ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= lsu_ld_data;
  end

  assign accept = beat_seen && accept_ok;

  // Beat bookkeeping
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   held;
  logic [PTR_W:0]   avail;
  logic [PTR_W:0]   claim;
  logic [PTR_W:0]   discard;
  logic             pop;

  assign ld_have = (avail + (PTR_W+1)'(accept)) >= (PTR_W+1)'(head_beats);
  assign claim = (ld_go && !ld_poison) ? (PTR_W+1)'(head_beats) : '0;
  assign discard = avail + (PTR_W+1)'(accept) - claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      held <= '0;
      avail <= '0;
    end else begin
      if (flush_start) begin
        write_ptr <= write_ptr + PTR_W'(accept) - PTR_W'(discard);
        held <= held + (PTR_W+1)'(accept) - (PTR_W+1)'(pop) - discard;
        avail <= '0;
      end else begin
        write_ptr <= write_ptr + PTR_W'(accept);
        held <= held + (PTR_W+1)'(accept) - (PTR_W+1)'(pop);
        avail <= avail + (PTR_W+1)'(accept) - claim;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // Write stage
  // An accepted beat is written one cycle late from a copy of the port register, so that each slice's write
  // select is a register of its own. The earliest read of the beat still comes four cycles after that write.
  logic [127:0] write_beat;

  always_ff @(posedge clk) begin
    write_beat <= beat_data;
  end

  // Dispatch delay line
  // A load holds a link flush (stage_hold, read_hold) if it was dispatched while no flush ran or was in flight
  // when the flush started, that is in P + 1 or earlier. A load dispatched later, poisoned, never holds it.
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_hold;
  logic [2:0]        stage_beats [STAGES];
  logic [4:0]        stage_length [STAGES];
  logic [4:0]        stage_vd [STAGES];
  logic [STAGES-1:0] stage_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], ld_go};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hold <= '0;
    end else begin
      stage_hold <= {stage_valid[STAGES-2:0] & (stage_hold[STAGES-2:0] | {(STAGES-1){flush_start}}),
                     ld_go && !flushing};
    end
  end

  always_ff @(posedge clk) begin
    stage_beats[0] <= head_beats;
    stage_length[0] <= ld_length;
    stage_vd[0] <= ld_vd;
    stage_poison[0] <= ld_poison;
    for (int s = 1; s < STAGES; s++) begin
      stage_beats[s] <= stage_beats[s-1];
      stage_length[s] <= stage_length[s-1];
      stage_vd[s] <= stage_vd[s-1];
      stage_poison[s] <= stage_poison[s-1];
    end
  end

  // Credit schedule, two cycles ahead of the reads
  logic               credit_active;
  logic [BANK_CW-1:0] credit_bank;
  logic [2:0]         credit_beats;
  logic               credit_poison;
  logic               credit_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_active <= 1'b0;
      credit_bank <= '0;
    end else if (stage_valid[CREDIT_DELAY-2]) begin
      credit_active <= 1'b1;
      credit_bank <= '0;
    end else if (credit_active) begin
      credit_active <= (credit_bank != BANK_CW'(NB - 1));
      credit_bank <= credit_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[CREDIT_DELAY-2]) begin
      credit_beats <= stage_beats[CREDIT_DELAY-2];
      credit_poison <= stage_poison[CREDIT_DELAY-2];
    end
  end

  assign credit_due = credit_active && !credit_poison
                      && ((int'(credit_bank) % BANKS_PER_BEAT) == BANKS_PER_BEAT - 1)
                      && ((int'(credit_bank) / BANKS_PER_BEAT) < int'(credit_beats));

  always_ff @(posedge clk) begin
    if (!early_n) begin
      lsu_ld_credit <= 1'b0;
    end else begin
      lsu_ld_credit <= credit_due && link_ok;
    end
  end

  // Element stream
  logic               read_active;
  logic               read_active_next;
  logic [BANK_CW-1:0] read_bank;
  logic [BANK_CW-1:0] read_bank_next;
  logic [PTR_W-1:0]   read_ptr_next;
  logic [2:0]         read_beats;
  logic [4:0]         read_length;
  logic [4:0]         read_vd;
  logic               read_poison;
  logic               read_hold;

  always_comb begin
    read_active_next = read_active;
    read_bank_next = read_bank;
    if (stage_valid[STAGES-1]) begin
      read_active_next = 1'b1;
      read_bank_next = '0;
    end else if (read_active) begin
      read_active_next = (read_bank != BANK_CW'(NB - 1));
      read_bank_next = read_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bank <= '0;
      read_hold <= 1'b0;
    end else begin
      read_active <= read_active_next;
      read_bank <= read_bank_next;
      if (stage_valid[STAGES-1]) begin
        read_hold <= stage_hold[STAGES-1] || flush_start;
      end else if (flush_start) begin
        read_hold <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      read_beats <= stage_beats[STAGES-1];
      read_length <= stage_length[STAGES-1];
      read_vd <= stage_vd[STAGES-1];
      read_poison <= stage_poison[STAGES-1];
    end
  end

  assign pop = read_active && !read_poison
               && ((int'(read_bank) % BANKS_PER_BEAT) == BANKS_PER_BEAT - 1)
               && ((int'(read_bank) / BANKS_PER_BEAT) < int'(read_beats));
  assign read_ptr_next = read_ptr + PTR_W'(pop);

  // Buffer slices
  // Slice l holds the words that go to lane l, word s*LANES + l of every beat for slot s.
  for (genvar l = 0; l < LANES; l++) begin : g_slice
    logic [32*BANKS_PER_BEAT-1:0]     buffer [DEPTH];
    logic [DEPTH-1:0]                 write_enable;
    logic [DEPTH*BANKS_PER_BEAT-1:0]  read_select;
    logic [31:0]                      word;

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        write_enable[i] <= accept && (write_ptr == PTR_W'(i));
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_enable[i]) begin
          for (int s = 0; s < BANKS_PER_BEAT; s++) begin
            buffer[i][32*s +: 32] <= write_beat[32*(s*LANES + l) +: 32];
          end
        end
      end
    end

    // Select of the next cycle's read, one-hot over entry and slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= (DEPTH*BANKS_PER_BEAT)'(1);
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          for (int s = 0; s < BANKS_PER_BEAT; s++) begin
            read_select[i*BANKS_PER_BEAT + s] <= (read_ptr_next == PTR_W'(i))
                                                 && ((int'(read_bank_next) % BANKS_PER_BEAT) == s);
          end
        end
      end
    end

    always_comb begin
      word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        for (int s = 0; s < BANKS_PER_BEAT; s++) begin
          word = word | (read_select[i*BANKS_PER_BEAT + s] ? buffer[i][32*s +: 32] : 32'd0);
        end
      end
    end

    assign lane_data[32*l +: 32] = word;
    assign lane_poison[l] = read_active && read_poison;
  end

  // Poisoned completion is reported once, in the first read cycle
  always_comb begin
    err_valid = read_active && read_poison && (read_bank == '0) && (read_length != '0);
    err_reg = read_vd;
    for (int l = 0; l < LANES; l++) begin
      err_lanes[l] = (5'(l) < read_length);
    end
  end

  // Empty of claimed beats and of every load that holds a flush
  assign empty = (held == '0) && ((stage_valid & stage_hold) == '0) && !(read_active && read_hold);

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
      assert (!(accept && !pop && (held == (PTR_W+1)'(DEPTH))))
        else $error("load beat arrived without a credit");
      assert (!(ld_go && !ld_poison && !ld_have))
        else $error("load dispatched without its beats");
    end
  end

endmodule
