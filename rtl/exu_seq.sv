// Sequencer: issue queue, scoreboard, dispatch and divider scheduling.
// Operations enter through the port register into an eight-entry queue whose front is a decoded head register.
// The head dispatches in order when every condition holds, using only registered per-register and per-unit
// readiness bits, and a divide's write-back command takes the first cycle in which the head cannot dispatch.
module exu_seq
  import exu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                early_n,

  input  logic                iss_valid,
  input  logic [73:0]         iss_op,
  output logic                iss_ready,
  output logic                iss_idle,

  output logic                cmd_valid,
  output logic [2:0]          cmd_unit,
  output logic [4:0]          cmd_func,
  output logic [4:0]          cmd_vd,
  output logic [4:0]          cmd_vs1,
  output logic [4:0]          cmd_vs2,
  output logic [4:0]          cmd_vs3,
  output logic [LANES*NB-1:0] cmd_mask,
  output logic                cmd_scalar_en,
  output logic [31:0]         cmd_scalar,

  input  logic [3:0]          unit_usable,
  output logic [3:0]          head_unit,
  output logic [3:0]          head_wake,
  output logic [3:0]          head_waits_wake,
  output logic                head_dispatch,
  output logic [3:0]          dispatched_unit,
  output logic [3:0]          dispatched_sleep_hint,
  output logic [3:0]          dispatched_wake_hint,
  output logic                div_busy,

  input  logic                link_lost,
  input  logic                flush_start,
  input  logic                ld_have,
  input  logic                st_room,
  input  logic                st_idle,
  output logic [2:0]          head_beats,
  output logic                ld_go,
  output logic                st_go,
  output logic                op_lost,
  output logic [4:0]          op_length,
  output logic                clear_done
);

  localparam int QUEUE_DEPTH = 8;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int BUSY_W = (NB > 1) ? $clog2(NB) : 1;
  localparam int RAW_W = $clog2(RAW_DISTANCE);
  localparam int CLEAR_WAIT = RF_CLEAR_CYCLES + 2;
  localparam int CLEAR_W = $clog2(CLEAR_WAIT + 1);
  localparam int FLIGHT = OFS_ERR_LANE_OUT + NB;
  localparam int FLIGHT_W = $clog2(FLIGHT + 1);
  localparam int AGE_W = $clog2(DIV_WB_MIN + 1);
  localparam int GAP_W = $clog2(DIV_REISSUE_GAP + 1);

  // Register file clear wait after reset
  logic [CLEAR_W-1:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 1'b1;
      clear_done <= (clear_count == CLEAR_W'(CLEAR_WAIT - 1));
    end
  end

  // Port register
  logic        in_seen;
  logic        in_ready;
  logic [73:0] in_op;
  logic        in_lost;
  logic        in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_seen <= 1'b0;
    end else begin
      in_seen <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!early_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= iss_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_op <= iss_op;
    in_lost <= link_lost;
  end

  assign in_valid = in_seen && in_ready;

  // Queue behind the head register
  logic [73:0]            fifo_op [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] fifo_lost;
  logic [PTR_W-1:0]       fifo_rd;
  logic [PTR_W-1:0]       fifo_wr;
  logic [PTR_W:0]         fifo_count;
  logic                   head_valid;
  logic                   head_take;
  logic                   from_fifo;
  logic                   push;
  logic                   pop;
  logic                   dispatch;

  assign head_take = !head_valid || dispatch;
  assign from_fifo = (fifo_count != '0);
  assign pop = head_take && from_fifo;
  assign push = in_valid && !(head_take && !from_fifo);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_op[fifo_wr] <= in_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_rd <= '0;
      fifo_wr <= '0;
      fifo_count <= '0;
      fifo_lost <= '0;
    end else begin
      if (push) begin
        fifo_wr <= fifo_wr + 1'b1;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 1'b1;
      end
      fifo_count <= fifo_count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && (fifo_wr == PTR_W'(i))) begin
          fifo_lost[i] <= in_lost || link_lost;
        end else if (flush_start) begin
          fifo_lost[i] <= 1'b1;
        end
      end
    end
  end

  // Decode of the next head
  logic [73:0]         next_op;
  logic                next_lost;
  logic [2:0]          next_cmd;
  logic                next_load;
  logic                next_store;
  logic                next_div;
  logic                next_hint;
  logic [5:0]          next_resource;
  logic [3:0]          next_unit_type;
  logic [REGS-1:0]     next_src;
  logic [REGS-1:0]     next_dst;
  logic [LANES*NB-1:0] next_mask;
  logic [4:0]          next_length;
  logic [2:0]          next_beats;

  assign next_op = from_fifo ? fifo_op[fifo_rd] : in_op;
  assign next_lost = from_fifo ? (fifo_lost[fifo_rd] || flush_start) : (in_lost || link_lost);

  exu_seq_decode u_decode (
    .op(next_op),
    .cmd(next_cmd),
    .is_load(next_load),
    .is_store(next_store),
    .is_div(next_div),
    .is_hint(next_hint),
    .resource(next_resource),
    .unit_type(next_unit_type),
    .src_mask(next_src),
    .dst_mask(next_dst),
    .lane_mask(next_mask),
    .length(next_length),
    .beats(next_beats)
  );

  // Head register
  logic [73:0]         head_op;
  logic                head_lost;
  logic [2:0]          head_cmd;
  logic                head_load;
  logic                head_store;
  logic                head_div;
  logic                head_hint;
  logic [5:0]          head_resource;
  logic [3:0]          head_unit_type;
  logic [REGS-1:0]     head_src;
  logic [REGS-1:0]     head_dst;
  logic [LANES*NB-1:0] head_mask;
  logic [4:0]          head_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_lost <= 1'b0;
    end else if (head_take) begin
      head_valid <= from_fifo || in_valid;
      head_lost <= next_lost;
    end else if (flush_start) begin
      head_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_op <= next_op;
      head_cmd <= next_cmd;
      head_load <= next_load;
      head_store <= next_store;
      head_div <= next_div;
      head_hint <= next_hint;
      head_resource <= next_resource;
      head_unit_type <= next_unit_type;
      head_src <= next_src;
      head_dst <= next_dst;
      head_mask <= next_mask;
      head_length <= next_length;
      head_beats <= next_beats;
    end
  end

  // Scoreboard
  logic [RAW_W-1:0] raw_count [REGS];
  logic [REGS-1:0]  div_pending;
  logic [REGS-1:0]  src_blocked;

  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      src_blocked[r] = (raw_count[r] != '0) || div_pending[r];
    end
  end

  // Unit busy
  logic [BUSY_W-1:0] busy_count [6];
  logic [5:0]        unit_free;

  always_comb begin
    for (int u = 0; u < 6; u++) begin
      unit_free[u] = (busy_count[u] == '0);
    end
  end

  // Divider state
  logic [AGE_W-1:0]    div_age;
  logic [GAP_W-1:0]    div_gap;
  logic [4:0]          div_vd;
  logic [LANES*NB-1:0] div_mask;
  logic                div_wb_ready;
  logic                div_free;
  logic                div_wb_go;

  assign div_wb_ready = div_busy && (div_age == AGE_W'(DIV_WB_MIN));
  assign div_free = !div_busy && (div_gap == GAP_W'(DIV_REISSUE_GAP));

  // Dispatch decision
  logic raw_hazard;
  logic waw_hazard;
  logic resource_ok;
  logic awake_ok;
  logic load_ok;
  logic store_ok;
  logic div_ok;
  logic others_ok;

  always_comb begin
    raw_hazard = |(src_blocked & head_src);
    waw_hazard = |(div_pending & head_dst);
    resource_ok = (head_resource == '0) || |(head_resource & unit_free);
    awake_ok = (head_unit_type == '0) || |(head_unit_type & unit_usable);
    load_ok = !head_load || head_lost || ld_have;
    store_ok = !head_store || (st_room && !link_lost);
    div_ok = !head_div || div_free;
    others_ok = head_valid && !raw_hazard && !waw_hazard && resource_ok && load_ok && store_ok && div_ok;
    dispatch = others_ok && awake_ok;
    div_wb_go = div_wb_ready && !dispatch;
  end

  assign head_dispatch = dispatch;
  assign head_waits_wake = (others_ok && !awake_ok) ? head_unit_type : 4'b0;

  // Lane command
  always_comb begin
    cmd_valid = (dispatch && !head_hint) || div_wb_go;
    cmd_unit = div_wb_go ? CMD_DIVWB : head_cmd;
    cmd_vd = div_wb_go ? div_vd : head_op[OP_VD_LO +: 5];
    cmd_mask = div_wb_go ? div_mask : head_mask;
    cmd_func = head_op[OP_FUNC_LO +: 5];
    cmd_vs1 = head_op[OP_VS1_LO +: 5];
    cmd_vs2 = head_op[OP_VS2_LO +: 5];
    cmd_vs3 = head_op[OP_VS3_LO +: 5];
    cmd_scalar_en = head_op[OP_SCALAR_EN];
    cmd_scalar = head_op[OP_SCALAR_LO +: 32];
  end

  // Load and store links
  // Loads and stores have no unit type, so their go signals leave out the awake check and with it the sleep
  // controller's state, which is placed at the far end of the band.
  assign ld_go = others_ok && head_load;
  assign st_go = others_ok && head_store;
  assign op_lost = head_lost;
  assign op_length = head_length;

  // Sleep controller view
  logic [3:0] disp_unit;

  assign head_unit = head_valid ? head_unit_type : 4'b0;
  assign head_wake = head_valid ? head_op[OP_WAKE_LO +: 4] : 4'b0;

  always_comb begin
    disp_unit = dispatch ? head_unit_type : 4'b0;
    disp_unit[UT_MUL] = disp_unit[UT_MUL] || div_wb_go;
  end

  // The sleep controller gets the dispatch one cycle late and corrects its counters for it. Taken straight from
  // the decision, the dispatch closed a loop from the sleep state to the counters that crossed the band twice in
  // one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched_unit <= '0;
      dispatched_sleep_hint <= '0;
      dispatched_wake_hint <= '0;
    end else begin
      dispatched_unit <= disp_unit;
      dispatched_sleep_hint <= dispatch ? head_op[OP_SLEEP_LO +: 4] : 4'b0;
      dispatched_wake_hint <= dispatch ? head_op[OP_WAKE_LO +: 4] : 4'b0;
    end
  end

  // Scoreboard update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < REGS; r++) begin
        raw_count[r] <= '0;
      end
      div_pending <= '0;
    end else begin
      for (int r = 0; r < REGS; r++) begin
        if ((dispatch && !head_div && head_dst[r]) || (div_wb_go && (div_vd == 5'(r)))) begin
          raw_count[r] <= RAW_W'(RAW_DISTANCE - 1);
        end else if (raw_count[r] != '0) begin
          raw_count[r] <= raw_count[r] - 1'b1;
        end
        if (dispatch && head_div && head_dst[r]) begin
          div_pending[r] <= 1'b1;
        end else if (div_wb_go && (div_vd == 5'(r))) begin
          div_pending[r] <= 1'b0;
        end
      end
    end
  end

  // Unit busy update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int u = 0; u < 6; u++) begin
        busy_count[u] <= '0;
      end
    end else begin
      for (int u = 0; u < 6; u++) begin
        if (dispatch && head_resource[u]) begin
          busy_count[u] <= BUSY_W'(NB - 1);
        end else if (busy_count[u] != '0) begin
          busy_count[u] <= busy_count[u] - 1'b1;
        end
      end
    end
  end

  // Divider scheduling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_age <= '0;
      div_gap <= GAP_W'(DIV_REISSUE_GAP);
    end else begin
      if (dispatch && head_div) begin
        div_busy <= 1'b1;
        div_age <= AGE_W'(1);
      end else if (div_wb_go) begin
        div_busy <= 1'b0;
      end else if (div_busy && !div_wb_ready) begin
        div_age <= div_age + 1'b1;
      end
      if (div_wb_go) begin
        div_gap <= GAP_W'(1);
      end else if (div_gap != GAP_W'(DIV_REISSUE_GAP)) begin
        div_gap <= div_gap + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch && head_div) begin
      div_vd <= head_op[OP_VD_LO +: 5];
      div_mask <= head_mask;
    end
  end

  // Ready and idle
  logic [PTR_W+1:0]    waiting;
  logic [FLIGHT_W-1:0] flight;

  assign waiting = (PTR_W+2)'(fifo_count) + (PTR_W+2)'(head_valid) + (PTR_W+2)'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else if (cmd_valid) begin
      flight <= FLIGHT_W'(FLIGHT);
    end else if (flight != '0) begin
      flight <= flight - 1'b1;
    end
  end

  // Two operations can still arrive after the ready register falls: the one in the port register and the one
  // on the port in the cycle the decision is made.
  always_ff @(posedge clk) begin
    if (!early_n) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= clear_done && (waiting <= (PTR_W+2)'(QUEUE_DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_idle <= 1'b0;
    end else begin
      iss_idle <= clear_done && !in_valid && !head_valid && !from_fifo && (flight == '0) && !div_busy && st_idle;
    end
  end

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
      assert (!(push && (fifo_count == (PTR_W+1)'(QUEUE_DEPTH))))
        else $error("issue queue overflow");
      assert (!(dispatch && div_wb_go))
        else $error("divide write-back dispatched beside another operation");
    end
  end

endmodule
