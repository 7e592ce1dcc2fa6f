--- a/rtl/exu_pkg.sv
+++ b/rtl/exu_pkg.sv
@@ -137,7 +137,7 @@
   localparam logic [7:0] RING_ADDR_BREAK_EVEN = 8'h04;
   localparam logic [7:0] RING_ADDR_RAMP = 8'h08;
   localparam logic [7:0] RING_ADDR_ERR_COUNT = 8'h0C;
-  localparam logic [15:0] RING_ID_VALUE = 16'h0E11;
+  localparam logic [15:0] RING_ID_VALUE = 16'h0E12;
   localparam logic [3:0] SLEEP_EN_RESET = 4'hF;
   localparam logic [7:0] MISS_WEIGHT_RESET = 8'd16;
   localparam logic [11:0] BREAK_EVEN_RESET = 12'd64;
--- a/rtl/exu_sleep.sv
+++ b/rtl/exu_sleep.sv
@@ -159,7 +159,9 @@
     end else begin
       asleep <= asleep_next;
       ramping <= ramping_next;
-      pm_pdn_req <= asleep_next;
+      // The request waits for the second cycle of a sleep, so that a sleep ended by a wake in its first cycle
+      // raises none.
+      pm_pdn_req <= asleep_next & asleep;
       cleared <= wake | sleep;
       for (int u = 0; u < UNIT_TYPES; u++) begin
 
