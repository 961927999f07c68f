diff -ruN a/rtl/ddc_loop.sv b/rtl/ddc_loop.sv
--- a/rtl/ddc_loop.sv
+++ b/rtl/ddc_loop.sv
@@ -132,8 +132,8 @@
   end
 
   // Form the divisor and the doubled magnitude of the difference from early power and the
-  // late pair sum. The quotient is 128 or more only when early or late power is zero, and
-  // then it is limited to 127 anyway, so division starts at quotient bit 6.
+  // late pair sum. The quotient reaches 128 only when early or late power is zero, which the
+  // limit below covers, so division starts at quotient bit 6.
   assign early_minus_late = {1'b0, pair_power} - {1'b0, pair_sum};
   assign late_minus_early = pair_sum - pair_power;
 
@@ -175,9 +175,13 @@
   assign magnitude = saturated ? 7'd127 : {quotient, single_bit};
   assign signed_magnitude = {1'b0, magnitude};
 
+  // With one power zero the quotient is 128, limited to 127 when early power wins and kept
+  // as -128 when late power wins
   always_ff @(posedge pipeline_clk) begin
     if (power_zero) begin
       discriminator <= '0;
+    end else if (late_wins && saturated) begin
+      discriminator <= -8'sd128;
     end else if (late_wins) begin
       discriminator <= -signed_magnitude;
     end else begin
diff -ruN a/rtl/ddc_regs.sv b/rtl/ddc_regs.sv
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -148,6 +148,7 @@
   logic [LANES-1:0]     switch_pulses;
   logic [LANES-1:0]     update_pulses;
   logic [8:0]           fifo_max;
+  logic [8:0]           fifo_max_now;
   logic [11:0]          busy_max;
   logic [7:0]           switch_max;
   logic [5:0]           update_max;
@@ -493,6 +494,9 @@
     end
   end
 
+  // The largest level includes the level now, which fifo_max takes one cycle later
+  assign fifo_max_now = 9'(larger(12'(fifo_max), 12'(fifo_level)));
+
   // Read the local registers
   assign ctrl_lane_field = 5'(ctrl_lanes);
 
@@ -512,7 +516,7 @@
       ADDRESS_DUMPS: local_read_data = dumps;
       ADDRESS_DROPS: local_read_data = drops;
       ADDRESS_REFUSED: local_read_data = {refused_commits, refused_writes};
-      ADDRESS_FIFO_LEVEL: local_read_data = {7'd0, fifo_max, 7'd0, fifo_level};
+      ADDRESS_FIFO_LEVEL: local_read_data = {7'd0, fifo_max_now, 7'd0, fifo_level};
       ADDRESS_BUSY_MAX: local_read_data = {20'd0, busy_max};
       ADDRESS_SWITCH_IDLE_MAX: local_read_data = {24'd0, switch_max};
       ADDRESS_UPDATE_MAX: local_read_data = {26'd0, update_max};
