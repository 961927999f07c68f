diff -ru a/rtl/ddc_lane.sv b/rtl/ddc_lane.sv
--- a/rtl/ddc_lane.sv
+++ b/rtl/ddc_lane.sv
@@ -57,7 +57,10 @@
   logic                         samples_done;
   logic                         prefetch_start;
   logic                         visit_start;
+  logic                         first_sample;
   logic                         dump_strobe;
+  logic                         range_outside;
+  logic [CHANNELS_PER_LANE-1:0] range_flags;
 
   logic [CHANNELS_PER_LANE-1:0] enabled;
   logic [CHANNELS_PER_LANE-1:0] pending;
@@ -255,6 +258,7 @@
     .samples_done   (samples_done),
     .prefetch_start (prefetch_start),
     .visit_start    (visit_start),
+    .first_sample   (first_sample),
     .dump_strobe    (dump_strobe)
   );
 
@@ -537,6 +541,32 @@
     .update_cycles      (status.update_cycles)
   );
 
+  // Check the delay that the next visit starts from, as it is loaded
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      range_outside <= 1'b0;
+    end else if (load_model1 || load_track) begin
+      range_outside <= state_data[31:0] < DELAY_MIN || state_data[31:0] > DELAY_MAX;
+    end
+  end
+
+  // Flag the visited channel in its first sample cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      range_flags <= '0;
+    end else if (first_sample && visit_enabled && range_outside) begin
+      range_flags <= CHANNELS_PER_LANE'(1) << visit;
+    end else begin
+      range_flags <= '0;
+    end
+  end
+
+  // Expect the flag one cycle after the visit's first sample, found from the sample slots
+  // rather than from the strobe that sets it
+  assert property (@(posedge clk) disable iff (!rst_n || lane_reset)
+    $rose(sample_slot) && visit_enabled && range_outside |=> range_flags == CHANNELS_PER_LANE'(1) << $past(visit));
+
+  assign status.range_flags = range_flags;
   assign status.enabled = enabled;
   assign status.pending = pending;
   assign status.bank = bank;
diff -ru a/rtl/ddc_lane_sequencer.sv b/rtl/ddc_lane_sequencer.sv
--- a/rtl/ddc_lane_sequencer.sv
+++ b/rtl/ddc_lane_sequencer.sv
@@ -41,6 +41,7 @@
   output logic        samples_done,
   output logic        prefetch_start,
   output logic        visit_start,
+  output logic        first_sample,
   output logic        dump_strobe
 );
 
@@ -154,6 +155,7 @@
   assign samples_done = busy && slot == FIRST_SWITCH_SLOT;
   assign prefetch_start = has_next && next_enabled && slot == 9'd263;
   assign visit_start = has_next && next_enabled && slot == 9'd271;
+  assign first_sample = busy && slot == 9'd0;
   assign dump_strobe = busy && visit_enabled && slot == 9'd268 && block[1:0] == 2'd3;
 
   // Slot table of the state port
diff -ru a/rtl/ddc_pkg.sv b/rtl/ddc_pkg.sv
--- a/rtl/ddc_pkg.sv
+++ b/rtl/ddc_pkg.sv
@@ -68,6 +68,10 @@
     logic [31:0] data;
   } host_response_t;
 
+  // Delays that the lanes track, Q10.22 samples
+  localparam logic [31:0] DELAY_MIN = 32'h0080_0000;
+  localparam logic [31:0] DELAY_MAX = 32'h7D00_0000;
+
   // Lane status to the register file
   typedef struct packed {
     logic [5:0]  enabled;
@@ -80,6 +84,7 @@
     logic [7:0]  switch_idle_cycles;
     logic        update_valid;
     logic [5:0]  update_cycles;
+    logic [5:0]  range_flags;
   } lane_status_t;
 
 endpackage
diff -ru a/rtl/ddc_regs.sv b/rtl/ddc_regs.sv
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -65,8 +65,9 @@
   localparam logic [15:0] ADDRESS_UPDATE_MAX = 16'h0012;
   localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0013;
   localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0014;
+  localparam logic [15:0] ADDRESS_CH_RANGE = 16'h0015;
 
-  localparam logic [31:0] CHIP_ID = 32'h0DDC_0001 | (32'(LANES) << 8);
+  localparam logic [31:0] CHIP_ID = 32'h0DDC_0002 | (32'(LANES) << 8);
 
   localparam logic [1:0] MAX_FIFO = 2'd0;
   localparam logic [1:0] MAX_BUSY = 2'd1;
@@ -82,8 +83,11 @@
   logic [31:0]          drops;
   logic [15:0]          refused_commits;
   logic [15:0]          refused_writes;
-  logic [3:0]           irq_status;
-  logic [3:0]           irq_enable;
+  logic [4:0]           irq_status;
+  logic [4:0]           irq_enable;
+  logic [CHANNELS-1:0]  ch_range;
+  logic [CHANNELS-1:0]  range_flags;
+  logic [CHANNELS-1:0]  range_clear;
   logic                 irq_pin;
   logic                 lock_pin;
   logic                 bus_clk;
@@ -119,7 +123,7 @@
   logic                 lane_done;
   logic                 model_refused;
   logic                 commit_refused;
-  logic [3:0]           irq_events;
+  logic [4:0]           irq_events;
   logic [31:0]          local_read_data;
 
   logic [11:0]          busy_sample;
@@ -164,6 +168,7 @@
       enabled[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = status[k].enabled;
       pending[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = status[k].pending;
       bank[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = status[k].bank;
+      range_flags[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = status[k].range_flags;
     end
   end
 
@@ -304,7 +309,7 @@
   assign sequence_number = dumps[7:0];
 
   // Write the local registers
-  assign irq_events = {pps_edge, commit_refused, model_refused, dump_dropped};
+  assign irq_events = {|range_flags, pps_edge, commit_refused, model_refused, dump_dropped};
 
   ddc_clock_gate u_scratch_gate (
     .clk         (clk),
@@ -339,16 +344,27 @@
         loop_config <= bus_write_data[7:0];
       end
       if (write_cycle && bus_address == ADDRESS_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~bus_write_data[3:0]) | irq_events;
+        irq_status <= (irq_status & ~bus_write_data[4:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
       if (write_cycle && bus_address == ADDRESS_IRQ_ENABLE) begin
-        irq_enable <= bus_write_data[3:0];
+        irq_enable <= bus_write_data[4:0];
       end
     end
   end
 
+  // Keep the channels whose visit started out of range until the host clears them
+  assign range_clear = (write_cycle && bus_address == ADDRESS_CH_RANGE) ? bus_write_data[CHANNELS-1:0] : '0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ch_range <= '0;
+    end else begin
+      ch_range <= (ch_range & ~range_clear) | range_flags;
+    end
+  end
+
   assign capture_reset = ctrl_capture;
   assign results_reset = ctrl_results;
   assign lane_reset_bits = ctrl_lanes;
@@ -486,8 +502,9 @@
       ADDRESS_BUSY_MAX: local_read_data = {20'd0, busy_max};
       ADDRESS_SWITCH_IDLE_MAX: local_read_data = {24'd0, switch_max};
       ADDRESS_UPDATE_MAX: local_read_data = {26'd0, update_max};
-      ADDRESS_IRQ_STATUS: local_read_data = {28'd0, irq_status};
-      ADDRESS_IRQ_ENABLE: local_read_data = {28'd0, irq_enable};
+      ADDRESS_IRQ_STATUS: local_read_data = {27'd0, irq_status};
+      ADDRESS_IRQ_ENABLE: local_read_data = {27'd0, irq_enable};
+      ADDRESS_CH_RANGE: local_read_data = 32'(ch_range);
       default: local_read_data = '0;
     endcase
   end
