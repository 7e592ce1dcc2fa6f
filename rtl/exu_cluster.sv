// Creedite-EXU vector execution cluster.
// The sequencer takes one operation a cycle from the issue port and dispatches it to all lanes at once through a
// register set of each lane's own, the sleep controller gates each unit type's clock in every lane, and the load
// and store links move 128-bit beats between the load-store unit and the lanes. Every port is registered here or
// in the part behind it, and every lane output is registered before any logic.
module exu_cluster #(
  parameter int LANES = exu_pkg::LANES
) (
  input  logic           core_clk,
  input  logic           ring_clk,
  input  logic           core_rst_n,
  input  logic           ring_rst_n,

  input  logic           iss_valid,
  // Bits [95:74] are reserved and never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]    iss_op,
  // verilator lint_on UNUSEDSIGNAL
  output logic           iss_ready,
  output logic           iss_idle,
  output logic           iss_err_valid,
  output logic [16:0]    iss_err_info,

  input  logic           ring_in_valid,
  input  logic [31:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [31:0]    ring_out_data,

  output logic [3:0]     pm_pdn_req,

  input  logic           lsu_ld_valid,
  input  logic [127:0]   lsu_ld_data,
  input  logic           lsu_ld_miss,
  input  logic           lsu_st_credit,
  input  logic           lsu_peer_up,
  output logic           lsu_ld_credit,
  output logic           lsu_st_valid,
  output logic [127:0]   lsu_st_data,
  output logic           lsu_st_err,
  output logic           lsu_link_up,

  input  logic [255:0]   refill_in_data,
  input  logic [31:0]    refill_in_ctrl,
  output logic [255:0]   refill_out_data,
  output logic [31:0]    refill_out_ctrl,

  input  logic           scan_en,
  // The ring chain's scan_in is stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [exu_pkg::CHAINS:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [exu_pkg::CHAINS:0] scan_out
);

  import exu_pkg::*;

  if (LANES != exu_pkg::LANES) begin : g_lanes_check
    $error("exu_cluster: LANES must equal exu_pkg::LANES");
  end

  // Resets
  logic core_early_n;
  logic core_sync_n;
  logic ring_sync_n;
  // verilator lint_off UNUSEDSIGNAL
  logic ring_early_n;
  // verilator lint_on UNUSEDSIGNAL

  exu_reset_sync #(
    .STAGES(3)
  ) u_core_reset (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .early_n(core_early_n),
    .rst_n(core_sync_n)
  );

  exu_reset_sync #(
    .STAGES(3)
  ) u_ring_reset (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .early_n(ring_early_n),
    .rst_n(ring_sync_n)
  );

  // Sequencer
  logic                cmd_valid;
  logic [2:0]          cmd_unit;
  logic [4:0]          cmd_func;
  logic [4:0]          cmd_vd;
  logic [4:0]          cmd_vs1;
  logic [4:0]          cmd_vs2;
  logic [4:0]          cmd_vs3;
  logic [LANES*NB-1:0] cmd_mask;
  logic                cmd_scalar_en;
  logic [31:0]         cmd_scalar;
  logic [3:0]          unit_usable;
  logic [3:0]          head_unit;
  logic [3:0]          head_wake;
  logic [3:0]          head_waits_wake;
  logic                head_dispatch;
  logic [3:0]          dispatched_unit;
  logic [3:0]          dispatched_sleep_hint;
  logic [3:0]          dispatched_wake_hint;
  logic                div_busy;
  logic                link_lost;
  logic                flush_start;
  logic                ld_have;
  logic                st_room;
  logic                st_idle;
  logic [2:0]          head_beats;
  logic                ld_go;
  logic                st_go;
  logic                op_lost;
  logic [4:0]          op_length;
  logic                clear_done;

  exu_seq u_seq (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .early_n(core_early_n),
    .iss_valid(iss_valid),
    .iss_op(iss_op[73:0]),
    .iss_ready(iss_ready),
    .iss_idle(iss_idle),
    .cmd_valid(cmd_valid),
    .cmd_unit(cmd_unit),
    .cmd_func(cmd_func),
    .cmd_vd(cmd_vd),
    .cmd_vs1(cmd_vs1),
    .cmd_vs2(cmd_vs2),
    .cmd_vs3(cmd_vs3),
    .cmd_mask(cmd_mask),
    .cmd_scalar_en(cmd_scalar_en),
    .cmd_scalar(cmd_scalar),
    .unit_usable(unit_usable),
    .head_unit(head_unit),
    .head_wake(head_wake),
    .head_waits_wake(head_waits_wake),
    .head_dispatch(head_dispatch),
    .dispatched_unit(dispatched_unit),
    .dispatched_sleep_hint(dispatched_sleep_hint),
    .dispatched_wake_hint(dispatched_wake_hint),
    .div_busy(div_busy),
    .link_lost(link_lost),
    .flush_start(flush_start),
    .ld_have(ld_have),
    .st_room(st_room),
    .st_idle(st_idle),
    .head_beats(head_beats),
    .ld_go(ld_go),
    .st_go(st_go),
    .op_lost(op_lost),
    .op_length(op_length),
    .clear_done(clear_done)
  );

  // Ring node and configuration
  logic [3:0]  cfg_sleep_en;
  logic [7:0]  cfg_miss_weight;
  logic [47:0] cfg_break_even;
  logic [15:0] cfg_ramp;
  logic        cfg_loaded;

  exu_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_clk(core_clk),
    .core_rst_n(core_sync_n),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_miss_weight(cfg_miss_weight),
    .cfg_break_even(cfg_break_even),
    .cfg_ramp(cfg_ramp),
    .cfg_loaded(cfg_loaded),
    .err_event(iss_err_valid)
  );

  // Sleep controller
  logic [3:0]  clock_enable;
  logic [15:0] wake_ramp;

  exu_sleep u_sleep (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .cfg_sleep_en(cfg_sleep_en),
    .cfg_miss_weight(cfg_miss_weight),
    .cfg_break_even(cfg_break_even),
    .cfg_ramp(cfg_ramp),
    .cfg_loaded(cfg_loaded),
    .lsu_ld_miss(lsu_ld_miss),
    .head_unit(head_unit),
    .head_wake(head_wake),
    .dispatched_unit(dispatched_unit),
    .dispatched_sleep_hint(dispatched_sleep_hint),
    .dispatched_wake_hint(dispatched_wake_hint),
    .div_busy(div_busy),
    .unit_usable(unit_usable),
    .clock_enable(clock_enable),
    .pm_pdn_req(pm_pdn_req),
    .wake_ramp(wake_ramp)
  );

  // Load and store links
  logic [LANES*32-1:0] ld_lane_data;
  logic [LANES-1:0]    ld_lane_poison;
  logic [LANES*32-1:0] st_lane_data;
  logic [LANES-1:0]    st_lane_err;
  logic                ld_err_valid;
  logic [LANES-1:0]    ld_err_lanes;
  logic [4:0]          ld_err_reg;
  logic                st_err_valid;
  logic [LANES-1:0]    st_err_lanes;
  logic [4:0]          st_err_reg;
  logic [3:0]          st_err_element;

  exu_lsu u_lsu (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .early_n(core_early_n),
    .lsu_ld_valid(lsu_ld_valid),
    .lsu_ld_data(lsu_ld_data),
    .lsu_st_credit(lsu_st_credit),
    .lsu_peer_up(lsu_peer_up),
    .lsu_ld_credit(lsu_ld_credit),
    .lsu_st_valid(lsu_st_valid),
    .lsu_st_data(lsu_st_data),
    .lsu_st_err(lsu_st_err),
    .lsu_link_up(lsu_link_up),
    .clear_done(clear_done),
    .link_lost(link_lost),
    .flush_start(flush_start),
    .head_beats(head_beats),
    .ld_have(ld_have),
    .st_room(st_room),
    .ld_go(ld_go),
    .st_go(st_go),
    .op_lost(op_lost),
    .op_vd(cmd_vd),
    .op_vs3(cmd_vs3),
    .op_length(op_length),
    .ld_lane_data(ld_lane_data),
    .ld_lane_poison(ld_lane_poison),
    .st_lane_data(st_lane_data),
    .st_lane_err(st_lane_err),
    .ld_err_valid(ld_err_valid),
    .ld_err_lanes(ld_err_lanes),
    .ld_err_reg(ld_err_reg),
    .st_err_valid(st_err_valid),
    .st_err_lanes(st_err_lanes),
    .st_err_reg(st_err_reg),
    .st_err_element(st_err_element),
    .st_idle(st_idle)
  );

  // Refill pass-through
  exu_refill u_refill (
    .clk(core_clk),
    .in_data(refill_in_data),
    .in_ctrl(refill_in_ctrl),
    .out_data(refill_out_data),
    .out_ctrl(refill_out_ctrl)
  );

  // Lanes
  logic [LANES-1:0]        err_valid;
  logic [LANES-1:0]        err_multi;
  logic [LANES*3-1:0]      err_unit;
  logic [LANES*5-1:0]      err_reg;
  logic [LANES*BANK_W-1:0] err_bank;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Command registers of this lane
    logic          seq_valid;
    logic [2:0]    seq_unit;
    logic [4:0]    seq_func;
    logic [4:0]    seq_vd;
    logic [4:0]    seq_vs1;
    logic [4:0]    seq_vs2;
    logic [4:0]    seq_vs3;
    logic [NB-1:0] seq_mask;
    logic          seq_scalar_en;
    logic [31:0]   seq_scalar;
    logic [3:0]    cg_en;
    logic [31:0]   ld_data;
    logic          ld_poison;

    always_ff @(posedge core_clk) begin
      if (!core_sync_n) begin
        seq_valid <= 1'b0;
        ld_poison <= 1'b0;
        cg_en <= 4'b1111;
      end else begin
        seq_valid <= cmd_valid;
        ld_poison <= ld_lane_poison[l];
        cg_en <= clock_enable;
      end
    end

    always_ff @(posedge core_clk) begin
      seq_unit <= cmd_unit;
      seq_func <= cmd_func;
      seq_vd <= cmd_vd;
      seq_vs1 <= cmd_vs1;
      seq_vs2 <= cmd_vs2;
      seq_vs3 <= cmd_vs3;
      seq_mask <= cmd_mask[l*NB +: NB];
      seq_scalar_en <= cmd_scalar_en;
      seq_scalar <= cmd_scalar;
      ld_data <= ld_lane_data[32*l +: 32];
    end

    // Lane outputs
    logic [31:0]       lane_st_data;
    logic              lane_st_err;
    logic              lane_err_valid;
    logic              lane_err_multi;
    logic [2:0]        lane_err_unit;
    logic [4:0]        lane_err_reg;
    logic [BANK_W-1:0] lane_err_bank;

    exu_lane u_lane (
      .core_clk(core_clk),
      .core_rst_n(core_sync_n),
      .scan_en(scan_en),
      .scan_in(scan_in[l*LANE_CHAINS +: LANE_CHAINS]),
      .scan_out(scan_out[l*LANE_CHAINS +: LANE_CHAINS]),
      .seq_valid(seq_valid),
      .seq_unit(seq_unit),
      .seq_func(seq_func),
      .seq_vd(seq_vd),
      .seq_vs1(seq_vs1),
      .seq_vs2(seq_vs2),
      .seq_vs3(seq_vs3),
      .seq_mask(seq_mask),
      .seq_scalar_en(seq_scalar_en),
      .seq_scalar(seq_scalar),
      .cg_en_alu(cg_en[UT_ALU]),
      .cg_en_mul(cg_en[UT_MUL]),
      .cg_en_fadd(cg_en[UT_FADD]),
      .cg_en_fmul(cg_en[UT_FMUL]),
      .ld_data(ld_data),
      .ld_poison(ld_poison),
      .st_data(lane_st_data),
      .st_err(lane_st_err),
      .err_valid(lane_err_valid),
      .err_multi(lane_err_multi),
      .err_unit(lane_err_unit),
      .err_reg(lane_err_reg),
      .err_bank(lane_err_bank)
    );

    // Registers of this lane's outputs
    always_ff @(posedge core_clk) begin
      if (!core_sync_n) begin
        st_lane_err[l] <= 1'b0;
        err_valid[l] <= 1'b0;
      end else begin
        st_lane_err[l] <= lane_st_err;
        err_valid[l] <= lane_err_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      st_lane_data[32*l +: 32] <= lane_st_data;
      err_multi[l] <= lane_err_multi;
      err_unit[3*l +: 3] <= lane_err_unit;
      err_reg[5*l +: 5] <= lane_err_reg;
      err_bank[BANK_W*l +: BANK_W] <= lane_err_bank;
    end

  end

  // The ring chain is stitched by the flow
  assign scan_out[CHAINS] = 1'b0;

  // Error collection
  exu_err u_err (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .lane_valid(err_valid),
    .lane_multi(err_multi),
    .lane_unit(err_unit),
    .lane_reg(err_reg),
    .lane_bank(err_bank),
    .st_valid(st_err_valid),
    .st_lanes(st_err_lanes),
    .st_reg(st_err_reg),
    .st_element(st_err_element),
    .ld_valid(ld_err_valid),
    .ld_lanes(ld_err_lanes),
    .ld_reg(ld_err_reg),
    .iss_err_valid(iss_err_valid),
    .iss_err_info(iss_err_info)
  );

  // Wake bound: the woken unit's first issue (D+4) comes at most 5 + RAMP cycles after the later of the wake
  // request and the first cycle in which the head operation met every other dispatch condition.
  logic [3:0] wake_tracking;
  logic [4:0] wake_age [UNIT_TYPES];

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      wake_tracking <= '0;
      for (int u = 0; u < UNIT_TYPES; u++) begin
        wake_age[u] <= '0;
      end
    end else begin
      for (int u = 0; u < UNIT_TYPES; u++) begin
        if (head_dispatch && head_unit[u]) begin
          wake_tracking[u] <= 1'b0;
        end else if (wake_tracking[u] && (wake_age[u] != '1)) begin
          wake_age[u] <= wake_age[u] + 1'b1;
        end else if (head_waits_wake[u]) begin
          wake_tracking[u] <= 1'b1;
          wake_age[u] <= 5'd1;
        end
      end
    end
  end

  // Assertion state only. It starts clear and is set after 16 cycles in reset, by when a random start has left
  // the reset synchronizer, so that the checks never judge the state from before the first reset.
  logic [4:0] reset_cycles = 5'd0;
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_sync_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd16) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_sync_n && checks_on) begin
      for (int u = 0; u < UNIT_TYPES; u++) begin
        if (head_dispatch && head_unit[u] && wake_tracking[u]) begin
          assert (int'(wake_age[u]) + OFS_ISSUE <= 5 + int'(wake_ramp[4*u +: 4]))
            else $error("wake bound missed on unit type %0d: first issue %0d cycles after the request, ramp %0d",
                        u, int'(wake_age[u]) + OFS_ISSUE, wake_ramp[4*u +: 4]);
        end
      end
    end
  end

endmodule
