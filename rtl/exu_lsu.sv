// Load and store links to the load-store unit, with the link-up handshake.
// lsu_link_up rises once the register file clear is over. When lsu_peer_up falls after it has been seen high,
// lsu_link_up drops, unclaimed load beats and unsent store beats are discarded, credits are ignored and the store
// credits go back to ST_CREDITS. lsu_link_up rises again once every load dispatched up to the flush's first cycle
// has been read out and no store beat is still on its way, so both sides restart from the agreed depths. Loads
// dispatched during the flush are poisoned and do not hold it.
module exu_lsu
  import exu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                early_n,

  input  logic                lsu_ld_valid,
  input  logic [127:0]        lsu_ld_data,
  input  logic                lsu_st_credit,
  input  logic                lsu_peer_up,
  output logic                lsu_ld_credit,
  output logic                lsu_st_valid,
  output logic [127:0]        lsu_st_data,
  output logic                lsu_st_err,
  output logic                lsu_link_up,

  input  logic                clear_done,
  output logic                link_lost,
  output logic                flush_start,

  input  logic [2:0]          head_beats,
  output logic                ld_have,
  output logic                st_room,
  input  logic                ld_go,
  input  logic                st_go,
  input  logic                op_lost,
  input  logic [4:0]          op_vd,
  input  logic [4:0]          op_vs3,
  input  logic [4:0]          op_length,

  output logic [LANES*32-1:0] ld_lane_data,
  output logic [LANES-1:0]    ld_lane_poison,
  input  logic [LANES*32-1:0] st_lane_data,
  input  logic [LANES-1:0]    st_lane_err,

  output logic                ld_err_valid,
  output logic [LANES-1:0]    ld_err_lanes,
  output logic [4:0]          ld_err_reg,
  output logic                st_err_valid,
  output logic [LANES-1:0]    st_err_lanes,
  output logic [4:0]          st_err_reg,
  output logic [3:0]          st_err_element,

  output logic                st_idle
);

  // Port register and link state
  logic peer_up;
  logic peer_seen_up;
  logic link_up_before;
  logic flushing;
  logic flushing_next;
  logic load_empty;
  logic store_empty;
  logic accept_ok;
  logic link_ok;
  logic link_up_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_up <= 1'b0;
    end else begin
      peer_up <= lsu_peer_up;
    end
  end

  assign flush_start = lsu_link_up && peer_seen_up && !peer_up;
  assign flushing_next = flush_start || (flushing && !(load_empty && store_empty));
  assign link_lost = flush_start || flushing;
  assign accept_ok = peer_up && link_up_before;
  assign link_ok = peer_up && lsu_link_up;
  assign link_up_next = clear_done && !flushing_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      peer_seen_up <= 1'b0;
      link_up_before <= 1'b0;
    end else begin
      flushing <= flushing_next;
      peer_seen_up <= !flush_start && (peer_seen_up || (lsu_link_up && peer_up));
      link_up_before <= lsu_link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!early_n) begin
      lsu_link_up <= 1'b0;
    end else begin
      lsu_link_up <= link_up_next;
    end
  end

  exu_lsu_load u_load (
    .clk(clk),
    .rst_n(rst_n),
    .early_n(early_n),
    .lsu_ld_valid(lsu_ld_valid),
    .lsu_ld_data(lsu_ld_data),
    .lsu_ld_credit(lsu_ld_credit),
    .accept_ok(accept_ok),
    .link_ok(link_ok),
    .flush_start(flush_start),
    .flushing(flushing),
    .head_beats(head_beats),
    .ld_have(ld_have),
    .ld_go(ld_go),
    .ld_poison(op_lost),
    .ld_vd(op_vd),
    .ld_length(op_length),
    .lane_data(ld_lane_data),
    .lane_poison(ld_lane_poison),
    .err_valid(ld_err_valid),
    .err_lanes(ld_err_lanes),
    .err_reg(ld_err_reg),
    .empty(load_empty)
  );

  exu_lsu_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .early_n(early_n),
    .lsu_st_credit(lsu_st_credit),
    .lsu_peer_up(lsu_peer_up),
    .lsu_st_valid(lsu_st_valid),
    .lsu_st_data(lsu_st_data),
    .lsu_st_err(lsu_st_err),
    .accept_ok(accept_ok),
    .link_ok(link_ok),
    .link_up(lsu_link_up),
    .link_up_next(link_up_next),
    .flush_start(flush_start),
    .head_beats(head_beats),
    .st_room(st_room),
    .st_go(st_go),
    .st_vs3(op_vs3),
    .st_length(op_length),
    .lane_data(st_lane_data),
    .lane_err(st_lane_err),
    .err_valid(st_err_valid),
    .err_lanes(st_err_lanes),
    .err_reg(st_err_reg),
    .err_element(st_err_element),
    .empty(store_empty)
  );

  assign st_idle = store_empty;

endmodule
