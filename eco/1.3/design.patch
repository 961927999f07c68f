--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/ddc_pkg.sv",
     "rtl/ddc_sync.sv",
     "rtl/ddc_clock_gate.sv",
+    "rtl/ddc_revision_cell.sv",
     "rtl/ddc_clock_mux.sv",
     "rtl/ddc_sram_fifo.sv",
     "rtl/ddc_sram_window.sv",
