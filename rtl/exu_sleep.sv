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
  input  logic [3:0]  dispatched_unit,
  input  logic [3:0]  dispatched_sleep_hint,
  input  logic [3:0]  dispatched_wake_hint,
  input  logic        div_busy,

  output logic [3:0]  unit_usable,
  output logic [3:0]  clock_enable,
  output logic [3:0]  pm_pdn_req,
  output logic [15:0] wake_ramp
);

  localparam int IDLE_W = 12;
  localparam int FLIGHT = OFS_WB + NB;
  localparam int FLIGHT_W = $clog2(FLIGHT + 1);

  // Port register and configuration copy. SLEEP_EN and the prediction are both registered from the
  // configuration inputs, so that each sleep decision reads SLEEP_EN, BREAK_EVEN and MISS_WEIGHT of one image.
  logic              miss;
  logic [3:0]        sleep_en;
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
    for (int u = 0; u < UNIT_TYPES; u++) begin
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
  logic [3:0]          cleared;
  logic [3:0]          awake;
  logic [3:0]          wake;
  logic [3:0]          sleep;
  logic [3:0]          asleep_next;
  logic [3:0]          ramping_next;

  // The sequencer's dispatch arrives a cycle late (dispatched_*), so the counters below lag it by one cycle.
  // The idle, hint and flight values are taken as if the dispatch had already been counted, which keeps the
  // prediction, the drain rule and the sleep decision exactly as with an immediate update.
  logic [3:0] idle_restart;
  logic [3:0] hinted_now;
  logic [3:0] drained;

  always_comb begin
    for (int u = 0; u < UNIT_TYPES; u++) begin
      idle_restart[u] = dispatched_unit[u] || dispatched_wake_hint[u];
      if (dispatched_wake_hint[u]) begin
        hinted_now[u] = 1'b0;
      end else if (dispatched_sleep_hint[u] && !cleared[u]) begin
        hinted_now[u] = 1'b1;
      end else if (dispatched_unit[u]) begin
        hinted_now[u] = 1'b0;
      end else begin
        hinted_now[u] = hinted[u];
      end
      drained[u] = (flight[u] == '0) && !dispatched_unit[u];
    end
  end

  // Sleep and wake decision
  assign awake = ~asleep & ~ramping;

  always_comb begin
    for (int u = 0; u < UNIT_TYPES; u++) begin
      wake[u] = asleep[u] && (head_unit[u] || head_wake[u] || !sleep_en[u]);
      sleep[u] = awake[u] && sleep_en[u] && predicted[u] && drained[u] && !head_unit[u] && !head_wake[u];
      if (u == UT_MUL) begin
        sleep[u] = sleep[u] && !div_busy;
      end
      asleep_next[u] = (asleep[u] && !wake[u]) || sleep[u];
      ramping_next[u] = wake[u] ? (ramp[u] != '0) : (ramping[u] && (ramp_count[u] != '0));
    end
  end

  assign clock_enable = ~asleep_next;

  // The prediction is registered to keep the add and compare off the sleep decision. It can only be stale
  // for a cycle after a dispatch to the unit, and the flight count blocks sleep then anyway. The sum is
  // compared for both idle values so that the late dispatch only selects between them.
  logic [12:0] miss_extra;

  assign miss_extra = miss ? 13'(cfg_miss_weight) : 13'd0;

  // A wake clears the prediction too: it was registered from the count of the long sleep, and with a ramp of 0
  // the woken unit would otherwise go straight back to sleep in the next cycle.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNIT_TYPES; u++) begin
      if (wake[u]) begin
        predicted[u] <= 1'b0;
      end else if (idle_restart[u]) begin
        predicted[u] <= hinted_now[u] || (miss_extra >= 13'(cfg_break_even[12*u +: 12]));
      end else begin
        predicted[u] <= hinted_now[u] || ((13'(idle_count[u]) + miss_extra) >= 13'(cfg_break_even[12*u +: 12]));
      end
    end
  end

  // A copy of the usable state is kept for the sequencer, so that it can be placed beside the dispatch
  // decision rather than beside the controller.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_usable <= '1;
    end else begin
      unit_usable <= ~asleep_next & ~ramping_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asleep <= '0;
      ramping <= '0;
      hinted <= '0;
      cleared <= '0;
      pm_pdn_req <= '0;
      for (int u = 0; u < UNIT_TYPES; u++) begin
        idle_count[u] <= '0;
        flight[u] <= '0;
        ramp_count[u] <= '0;
      end
    end else begin
      asleep <= asleep_next;
      ramping <= ramping_next;
      // The request waits for the second cycle of a sleep, so that a sleep ended by a wake in its first cycle
      // raises none.
      pm_pdn_req <= asleep_next & asleep;
      cleared <= wake | sleep;
      for (int u = 0; u < UNIT_TYPES; u++) begin

        // Idle time and sleep hint
        if (wake[u]) begin
          idle_count[u] <= '0;
        end else if (idle_restart[u]) begin
          idle_count[u] <= IDLE_W'(1);
        end else if (idle_count[u] != '1) begin
          idle_count[u] <= idle_count[u] + 1'b1;
        end
        hinted[u] <= hinted_now[u] && !wake[u] && !sleep[u];

        // Work in flight up to write-back, loaded one lower because it starts a cycle late
        if (dispatched_unit[u]) begin
          flight[u] <= FLIGHT_W'(FLIGHT - 1);
        end else if (flight[u] != '0) begin
          flight[u] <= flight[u] - 1'b1;
        end

        // Ramp after a wake
        if (wake[u]) begin
          ramp_count[u] <= ramp[u] - 1'b1;
        end else if (ramping[u] && (ramp_count[u] != '0)) begin
          ramp_count[u] <= ramp_count[u] - 1'b1;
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

  // Checks, one cycle after the dispatch they judge
  logic [3:0] awake_before;
  logic [3:0] sleep_before;
  logic       checking;

  always_ff @(posedge clk) begin
    awake_before <= awake;
    sleep_before <= sleep;
    checking <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (checking && checks_on) begin
      assert ((dispatched_unit & ~awake_before) == 4'b0)
        else $error("dispatch to a unit type that is asleep or ramping");
      assert ((dispatched_unit & sleep_before) == 4'b0)
        else $error("sleep decided in a cycle with a dispatch to the unit type");
    end
  end

endmodule
