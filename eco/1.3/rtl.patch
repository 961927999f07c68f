diff -ruN a/rtl/ddc_regs.sv b/rtl/ddc_regs.sv
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -69,6 +69,17 @@
 
   localparam logic [31:0] CHIP_ID = 32'h0DDC_0002 | (32'(LANES) << 8);
 
+  // revision byte of ID from revision cells
+  logic [7:0] revision;
+
+  for (genvar index = 0; index < 8; index++) begin : gen_revision
+    ddc_revision_cell #(
+      .VALUE (CHIP_ID[index])
+    ) u_revision (
+      .value (revision[index])
+    );
+  end
+
   localparam logic [1:0] MAX_FIFO = 2'd0;
   localparam logic [1:0] MAX_BUSY = 2'd1;
   localparam logic [1:0] MAX_SWITCH = 2'd2;
@@ -484,7 +495,7 @@
 
   always_comb begin
     case (bus_address)
-      ADDRESS_ID: local_read_data = CHIP_ID;
+      ADDRESS_ID: local_read_data = {CHIP_ID[31:8], revision};
       ADDRESS_CTRL: local_read_data = {19'd0, ctrl_lane_field, 6'd0, ctrl_results, ctrl_capture};
       ADDRESS_LOOP: local_read_data = {24'd0, loop_config};
       ADDRESS_SCRATCH: local_read_data = scratch;
diff -ruN a/rtl/ddc_revision_cell.sv b/rtl/ddc_revision_cell.sv
--- a/rtl/ddc_revision_cell.sv
+++ b/rtl/ddc_revision_cell.sv
@@ -0,0 +1,24 @@
+// Metal-programmable revision bit
+
+module ddc_revision_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Keep both ties, side by side in the layout, so that a change of the
+  // bit moves one short wire from one to the other
+  sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
