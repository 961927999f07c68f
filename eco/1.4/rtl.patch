diff -ruN a/rtl/ddc_regs.sv b/rtl/ddc_regs.sv
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -67,7 +67,7 @@
   localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0014;
   localparam logic [15:0] ADDRESS_CH_RANGE = 16'h0015;
 
-  localparam logic [31:0] CHIP_ID = 32'h0DDC_0002 | (32'(LANES) << 8);
+  localparam logic [31:0] CHIP_ID = 32'h0DDC_0003 | (32'(LANES) << 8);
 
   // revision byte of ID from revision cells
   logic [7:0] revision;
@@ -96,6 +96,7 @@
   logic [15:0]          refused_writes;
   logic [4:0]           irq_status;
   logic [4:0]           irq_enable;
+  logic                 irq_active_low;
   logic [CHANNELS-1:0]  ch_range;
   logic [CHANNELS-1:0]  range_flags;
   logic [CHANNELS-1:0]  range_clear;
@@ -345,6 +346,7 @@
       loop_config <= 8'h62;
       irq_status <= '0;
       irq_enable <= '0;
+      irq_active_low <= 1'b0;
     end else begin
       if (write_cycle && bus_address == ADDRESS_CTRL) begin
         ctrl_capture <= bus_write_data[0];
@@ -361,6 +363,7 @@
       end
       if (write_cycle && bus_address == ADDRESS_IRQ_ENABLE) begin
         irq_enable <= bus_write_data[4:0];
+        irq_active_low <= bus_write_data[7];
       end
     end
   end
@@ -388,7 +391,7 @@
       irq_pin <= 1'b0;
       lock_pin <= 1'b0;
     end else begin
-      irq_pin <= |(irq_status & irq_enable);
+      irq_pin <= (|(irq_status & irq_enable)) ^ irq_active_low;
       lock_pin <= (|enabled) & ~|(enabled & ~lock_indicator);
     end
   end
@@ -514,7 +517,7 @@
       ADDRESS_SWITCH_IDLE_MAX: local_read_data = {24'd0, switch_max};
       ADDRESS_UPDATE_MAX: local_read_data = {26'd0, update_max};
       ADDRESS_IRQ_STATUS: local_read_data = {27'd0, irq_status};
-      ADDRESS_IRQ_ENABLE: local_read_data = {27'd0, irq_enable};
+      ADDRESS_IRQ_ENABLE: local_read_data = {24'd0, irq_active_low, 2'd0, irq_enable};
       ADDRESS_CH_RANGE: local_read_data = 32'(ch_range);
       default: local_read_data = '0;
     endcase
