// Sleep controller for the four unit types.
// Each unit type predicts its idle time from an idle counter, sleep hints and load-miss stalls, and is put to
// sleep once the prediction reaches its break-even count and nothing dispatched to it is still in flight.
// A wake request (an operation for it at the head, a wake hint at the head, or sleep being disabled) reopens
// its clock at once and lets the sequencer dispatch to it after the programmed ramp count.
module exu_sleep
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cfg_sleep_en,
  input  logic [7:0]  cfg_miss_weight,
  input  logic [47:0] cfg_break_even,
  input  logic [15:0] cfg_ramp,
  input  logic        cfg_loaded,
  input  logic        lsu_ld_miss,

  input  logic [3:0]  head_unit,
  input  logic [3:0]  head_wake,
  input  logic [3:0]  disp_unit,
  input  logic [3:0]  disp_sleep_hint,
  input  logic [3:0]  disp_wake_hint,
  input  logic        div_busy,

  output logic [3:0]  unit_usable,
  output logic [3:0]  clock_enable,
  output logic [3:0]  pm_pdn_req,
  output logic [15:0] wake_ramp
);

  localparam int IDLE_W = 12;
  localparam int FLIGHT = OFS_WB + NB;
  localparam int FLIGHT_W = $clog2(FLIGHT + 1);

  // Port register and configuration copy
  logic              miss;
  logic [3:0]        sleep_en;
  logic [7:0]        miss_weight;
  logic [IDLE_W-1:0] break_even [UNIT_TYPES];
  logic [3:0]        ramp [UNIT_TYPES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss <= 1'b0;
      sleep_en <= '0;
    end else begin
      miss <= lsu_ld_miss;
      sleep_en <= cfg_loaded ? cfg_sleep_en : 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    miss_weight <= cfg_miss_weight;
    for (int u = 0; u < UNIT_TYPES; u++) begin
      break_even[u] <= cfg_break_even[12*u +: 12];
      ramp[u] <= cfg_ramp[4*u +: 4];
    end
  end

  // Per unit type state
  logic [IDLE_W-1:0]   idle_count [UNIT_TYPES];
  logic [FLIGHT_W-1:0] flight [UNIT_TYPES];
  logic [3:0]          ramp_count [UNIT_TYPES];
  logic [3:0]          hinted;
  logic [3:0]          predicted;
  logic [3:0]          asleep;
  logic [3:0]          ramping;
  logic [3:0]          wake;
  logic [3:0]          sleep;
  logic [3:0]          asleep_next;

  always_comb begin
    for (int u = 0; u < UNIT_TYPES; u++) begin
      wake[u] = asleep[u] && (head_unit[u] || head_wake[u] || !sleep_en[u]);
      sleep[u] = unit_usable[u] && sleep_en[u] && predicted[u] && (flight[u] == '0)
                 && !head_unit[u] && !head_wake[u];
      if (u == UT_MUL) begin
        sleep[u] = sleep[u] && !div_busy;
      end
      asleep_next[u] = (asleep[u] && !wake[u]) || sleep[u];
    end
  end

  assign unit_usable = ~asleep & ~ramping;
  assign clock_enable = ~asleep_next;

  // The prediction is registered to keep the add and compare off the sleep decision. It can only be stale
  // for a cycle after a dispatch to the unit, and the flight count blocks sleep then anyway.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNIT_TYPES; u++) begin
      predicted[u] <= hinted[u]
                      || ((13'(idle_count[u]) + (miss ? 13'(miss_weight) : 13'd0)) >= 13'(break_even[u]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asleep <= '0;
      ramping <= '0;
      hinted <= '0;
      pm_pdn_req <= '0;
      for (int u = 0; u < UNIT_TYPES; u++) begin
        idle_count[u] <= '0;
        flight[u] <= '0;
        ramp_count[u] <= '0;
      end
    end else begin
      asleep <= asleep_next;
      pm_pdn_req <= asleep_next;
      for (int u = 0; u < UNIT_TYPES; u++) begin

        // Idle time and sleep hint
        if (disp_unit[u] || wake[u] || disp_wake_hint[u]) begin
          idle_count[u] <= '0;
        end else if (idle_count[u] != '1) begin
          idle_count[u] <= idle_count[u] + 1'b1;
        end
        if (wake[u] || disp_wake_hint[u] || sleep[u]) begin
          hinted[u] <= 1'b0;
        end else if (disp_sleep_hint[u]) begin
          hinted[u] <= 1'b1;
        end else if (disp_unit[u]) begin
          hinted[u] <= 1'b0;
        end

        // Work in flight up to write-back
        if (disp_unit[u]) begin
          flight[u] <= FLIGHT_W'(FLIGHT);
        end else if (flight[u] != '0) begin
          flight[u] <= flight[u] - 1'b1;
        end

        // Ramp after a wake
        if (wake[u]) begin
          ramping[u] <= (ramp[u] != '0);
          ramp_count[u] <= ramp[u] - 1'b1;
        end else if (ramping[u]) begin
          if (ramp_count[u] == '0) begin
            ramping[u] <= 1'b0;
          end else begin
            ramp_count[u] <= ramp_count[u] - 1'b1;
          end
        end
      end
    end
  end

  // Ramp of the last wake, for the wake bound check
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNIT_TYPES; u++) begin
      if (wake[u]) begin
        wake_ramp[4*u +: 4] <= ramp[u];
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((disp_unit & ~unit_usable) == 4'b0)
        else $error("dispatch to a unit type that is asleep or ramping");
      assert ((disp_unit & sleep) == 4'b0)
        else $error("sleep decided in a cycle with a dispatch to the unit type");
    end
  end

endmodule
