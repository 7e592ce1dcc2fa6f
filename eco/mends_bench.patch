diff -ruN a/tb/exu_tb.sv b/tb/exu_tb.sv
--- a/tb/exu_tb.sv
+++ b/tb/exu_tb.sv
@@ -1307,6 +1307,7 @@
   // Tests
 
   `include "exu_tb_tests.svh"
+  `include "exu_tb_mends.svh"
 
   initial begin
     for (int u = 0; u < UNIT_TYPES; u++) begin
@@ -1325,6 +1326,8 @@
       "resets": test_resets();
       "links": test_links();
       "random": test_random();
+      "link_flush": test_link_flush();
+      "sleep_image": test_sleep_image();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     settle("end");
diff -ruN a/tb/exu_tb_mends.svh b/tb/exu_tb_mends.svh
--- a/tb/exu_tb_mends.svh
+++ b/tb/exu_tb_mends.svh
@@ -0,0 +1,248 @@
+// Link flush and sleep image tests of exu_tb, included inside the module
+
+  // Link flush
+
+  // lsu_ld_credit for beat 0 of a load is high in D+5 at two lanes and in D+4 at four
+  localparam int FIRST_CREDIT_AFTER_DISPATCH = 3 + 4 / LANES;
+
+  bit watch_load_credits = 1'b0;
+  longint load_credit_cycles [$];
+
+  always @(posedge core_clk) begin
+    if (watch_load_credits && lsu_ld_credit === 1'b1) load_credit_cycles.push_back(core_cycle);
+  end
+
+  function automatic longint later(input longint a, input longint b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // The flush holds lsu_link_up low until two cycles after the read-out of the last load dispatched in P+1 or
+  // earlier. The read-out takes one bank a cycle from D+5, so the link is up again in D+6+16/LANES, and never
+  // before P+3.
+  function automatic longint flush_rise_cycle(input longint fall, input longint dispatch);
+    return later(dispatch + 6 + ELEMS / LANES, fall + 3);
+  endfunction
+
+  function automatic int issue_flush_load(input int vd, input bit lost);
+    op_t op;
+    op = make_op(OP_LOAD, 5'd0, vd, 0, 0, 0, ELEMS);
+    op.load_data = random_vector(1'b0);
+    op.load_lost = lost;
+    return issue(op);
+  endfunction
+
+  // The scoreboard learns whether a load is lost when the load is taken, so every load issued before the expected
+  // rise is marked lost. In the cycle before the rise the marks of the loads still in the driver are cleared and
+  // the beats queued for lost loads are dropped, so exactly the loads taken before the rise count as poisoned.
+  task automatic link_flush_case(input int waiting, input bit stream, input int dispatch_after_fall);
+    int held;
+    int first_empty;
+    int second_empty;
+    int held_tags [$];
+    int lost_tags [$];
+    int lost_registers [$];
+    int lost;
+    longint sent;
+    longint dispatch;
+    longint first_dispatch;
+    longint fall;
+    longint rise;
+    string where;
+    string position;
+
+    held = LD_BUF_BEATS / ref_beats(5'(ELEMS));
+    where = $sformatf("link flush behind %0d waiting loads", waiting);
+    if (stream) where = {where, " and a load every 4 cycles"};
+    if (dispatch_after_fall < 0) begin
+      position = $sformatf("last held load in P-%0d", -dispatch_after_fall);
+    end else begin
+      position = $sformatf("last held load in P+%0d", dispatch_after_fall);
+    end
+    load_credit_cycles.delete();
+    watch_load_credits = 1'b1;
+    lsu_send_budget = LD_BUF_BEATS;
+    sent = load_beats_sent;
+
+    // Two empty loads hold the load path while the beats arrive, so that every held load finds its beats waiting
+    first_empty = issue(make_op(OP_LOAD, 5'd0, 0, 0, 0, 0, 0));
+    second_empty = issue(make_op(OP_LOAD, 5'd0, 0, 0, 0, 0, 0));
+    for (int k = 0; k < held; k++) held_tags.push_back(issue_load(1 + k, random_vector(k % 2 == 1), ELEMS));
+    for (int i = 0; i < waiting; i++) begin
+      lost_registers.push_back(8 + i % 8);
+      lost_tags.push_back(issue_flush_load(8 + i % 8, 1'b1));
+    end
+
+    // Dispatch cycles: at the head in A+2, NB cycles apart on the load path, and a held load no earlier than the
+    // cycle after its last beat
+    while (!accept_cycle_of.exists(second_empty)) @(core_tick);
+    dispatch = later(accept_cycle_of[first_empty] + HEAD_AFTER_ACCEPT + ELEMS / LANES,
+                     accept_cycle_of[second_empty] + HEAD_AFTER_ACCEPT);
+    for (int k = 0; k < held; k++) begin
+      while (load_beats_sent < sent + (k + 1) * ref_beats(5'(ELEMS))) @(core_tick);
+      dispatch = later(later(dispatch + ELEMS / LANES, accept_cycle_of[held_tags[k]] + HEAD_AFTER_ACCEPT),
+                       load_beat_cycle + 1);
+      if (k == 0) first_dispatch = dispatch;
+    end
+
+    // Link-down of the load-store unit in P, three cycles after the tick that starts its reset
+    fall = dispatch - dispatch_after_fall;
+    rise = flush_rise_cycle(fall, dispatch);
+    if (core_cycle >= fall - 3) fail($sformatf("%s: beats of the held loads too late for the link-down", where));
+    fork
+      begin
+        while (core_cycle < fall - 3) @(core_tick);
+        lsu_reset(LSU_RESET_CYCLES);
+      end
+      begin
+        while (core_cycle + 1 < rise) @(core_tick);
+        foreach (issue_queue[i]) issue_queue[i].load_lost = 1'b0;
+        load_send_queue.delete();
+        lsu_send_budget = -1;
+      end
+      if (stream) begin
+        while (core_cycle < fall - 4) @(core_tick);
+        for (int i = 0; core_cycle < rise + 12; i++) begin
+          lost_registers.push_back(16 + i % 8);
+          lost_tags.push_back(issue_flush_load(16 + i % 8, core_cycle + 1 < rise));
+          wait_cycles(4);
+        end
+      end
+    join
+
+    // Link edges
+    for (int i = 0; i < 1000 && link_up_rise_cycle < fall; i++) @(core_tick);
+    watch_load_credits = 1'b0;
+    expect_equal({where, ": P after the last held dispatch (", position, ")"}, peer_fall_cycle - dispatch,
+                 -dispatch_after_fall);
+    expect_equal({where, ": lsu_link_up fall after P (", position, ")"}, link_up_fall_cycle - peer_fall_cycle, 2);
+    expect_equal({where, ": lsu_link_up rise after P (", position, ")"}, link_up_rise_cycle - peer_fall_cycle,
+                 rise - fall);
+    if (load_credit_cycles.size() == 0) begin
+      fail({where, ": no load credit for the held loads"});
+    end else begin
+      expect_equal({where, ": first load credit after the first held dispatch"},
+                   load_credit_cycles[0] - first_dispatch, FIRST_CREDIT_AFTER_DISPATCH);
+    end
+
+    // Every load taken before the rise is poisoned and raises one load error
+    while (issue_queue.size() > 0) @(core_tick);
+    lost = 0;
+    foreach (lost_tags[i]) begin
+      if (accept_cycle_of[lost_tags[i]] < rise) begin
+        expect_error(int'(SRC_LOAD), lost_registers[i], (1 << LANES) - 1, 0, 0, 0, 1);
+        lost++;
+      end
+    end
+    $display("%s (%s): lsu_link_up low in P+2 to P+%0d, %0d of %0d loads poisoned", where, position,
+             link_up_rise_cycle - peer_fall_cycle - 1, lost, lost_tags.size());
+    settle(where);
+
+    // Held loads complete, and the poisoned ones leave poisoned zeros
+    store_all(1, held);
+    store_all(8, 15);
+    if (stream) store_all(16, 23);
+    settle({where, ", stores"});
+  endtask
+
+  // The last held load is dispatched in P-1 at two lanes and P+1 at four, and then the other way round
+  task automatic test_link_flush();
+    int dispatch_after_fall;
+    dispatch_after_fall = (LANES >= 4) ? 1 : -1;
+    link_flush_case(3, 1'b0, dispatch_after_fall);
+    link_flush_case(40, 1'b0, dispatch_after_fall);
+    link_flush_case(3, 1'b1, dispatch_after_fall);
+    link_flush_case(3, 1'b0, -dispatch_after_fall);
+  endtask
+
+  // Sleep decision across configuration images
+
+  function automatic void queue_ring_write(input logic [7:0] address, input logic [15:0] data);
+    ring_send_queue.push_back(ring_packet(RING_WRITE, RING_NODE_ID, address, data));
+  endfunction
+
+  task automatic expect_no_sleep(input longint last_ring_cycle, input longint last_core_cycle, input string where);
+    while (ring_cycle < last_ring_cycle && core_cycle < last_core_cycle) begin
+      @(core_tick);
+      if (pm_pdn_req !== 4'b0) begin
+        fail($sformatf("%s: a unit type slept, pm_pdn_req %b", where, pm_pdn_req));
+        return;
+      end
+    end
+  endtask
+
+  // Start image with SLEEP_EN 0, then one ALU and one FP adder operation and 100 idle cycles
+  task automatic sleep_image_start(input int break_even, input int miss_weight, input string where,
+                                   output int alu, output int fadd);
+    ring_write(REG_SLEEP_EN, 16'h0);
+    ring_write(REG_BREAK_EVEN + 8'(UT_ALU), 16'(break_even));
+    ring_write(REG_BREAK_EVEN + 8'(UT_FADD), 16'(break_even));
+    ring_write(REG_MISS_WEIGHT, 16'(miss_weight));
+    config_settle();
+    if (pm_pdn_req !== 4'b0) fail($sformatf("%s: pm_pdn_req %b with SLEEP_EN 0", where, pm_pdn_req));
+    alu = issue_op(OP_ALU, F_ADD, 20, 1, 2, ELEMS);
+    fadd = issue_op(OP_FADD, F_FADD, 21, 1, 2, ELEMS);
+    while (!accept_cycle_of.exists(fadd)) @(core_tick);
+    expect_no_sleep(ring_cycle + 1000, accept_cycle_of[fadd] + 100, where);
+  endtask
+
+  // The first write starts a crossing and the writes behind it in the next ring cycles wait for the next one.
+  // SLEEP_EN goes last, so any image that allows sleep also holds the values written before it.
+  task automatic test_sleep_image();
+    int alu;
+    int fadd;
+    int fadd_sleeps;
+    int break_even;
+    string where;
+
+    where = "sleep image with break-even 4095";
+    sleep_image_start(0, 16, where, alu, fadd);
+    @(ring_tick);
+    queue_ring_write(REG_SLEEP_EN, 16'h0);
+    queue_ring_write(REG_MISS_WEIGHT, 16'd16);
+    queue_ring_write(REG_BREAK_EVEN + 8'(UT_ALU), 16'd4095);
+    queue_ring_write(REG_BREAK_EVEN + 8'(UT_FADD), 16'd4095);
+    queue_ring_write(REG_SLEEP_EN, 16'h5);
+    expect_no_sleep(ring_cycle + 2 * CONFIG_SETTLE_RING_CYCLES, core_cycle + 5000, where);
+
+    // New image in use: the ALU sleeps on a lowered break-even, the FP adder stays awake at 4095
+    break_even = 200;
+    fadd_sleeps = sleep_count[UT_FADD];
+    alu = issue_op(OP_ALU, F_ADD, 20, 1, 2, ELEMS);
+    fadd = issue_op(OP_FADD, F_FADD, 21, 1, 2, ELEMS);
+    ring_write(REG_BREAK_EVEN + 8'(UT_ALU), 16'(break_even));
+    wait_pdn(UT_ALU, 1'b1, 1000, where);
+    expect_equal({where, ": ALU sleep after a lowered break-even"}, core_cycle - accept_cycle_of[alu],
+                 break_even + SLEEP_AFTER_ACCEPT);
+    wait_cycles(50);
+    if (sleep_count[UT_FADD] != fadd_sleeps || pm_pdn_req[UT_FADD] !== 1'b0) begin
+      fail({where, ": FP adder asleep with break-even 4095"});
+    end
+
+    // MISS_WEIGHT 255 with lsu_ld_miss high makes 100 idle cycles enough for a break-even of 300, and the new image
+    // with MISS_WEIGHT 0 must not act on it. Both types then sleep once their idle count reaches 300.
+    where = "sleep image with miss weight 0";
+    break_even = 300;
+    lsu_miss_percent = 100;
+    sleep_image_start(break_even, 255, where, alu, fadd);
+    @(ring_tick);
+    queue_ring_write(REG_SLEEP_EN, 16'h0);
+    queue_ring_write(REG_MISS_WEIGHT, 16'd0);
+    queue_ring_write(REG_SLEEP_EN, 16'h5);
+    expect_no_sleep(ring_cycle + 1000, accept_cycle_of[alu] + break_even + SLEEP_AFTER_ACCEPT - 1, where);
+    wait_pdn(UT_ALU, 1'b1, 20, where);
+    expect_equal({where, ": ALU sleep after its operation"}, core_cycle - accept_cycle_of[alu],
+                 break_even + SLEEP_AFTER_ACCEPT);
+    wait_pdn(UT_FADD, 1'b1, 20, where);
+    expect_equal({where, ": FP adder sleep after its operation"}, core_cycle - accept_cycle_of[fadd],
+                 break_even + SLEEP_AFTER_ACCEPT);
+    lsu_miss_percent = 0;
+
+    // Reset values
+    ring_write(REG_SLEEP_EN, 16'hF);
+    ring_write(REG_MISS_WEIGHT, 16'd16);
+    ring_write(REG_BREAK_EVEN + 8'(UT_ALU), 16'd64);
+    ring_write(REG_BREAK_EVEN + 8'(UT_FADD), 16'd64);
+    config_settle();
+    store_all(20, 21);
+    settle("sleep image");
+  endtask
