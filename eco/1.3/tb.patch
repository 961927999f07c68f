--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -92,7 +92,8 @@
   start=$(date +%s.%N)
   if verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -GLANES="$lanes" --top-module ddc_regs_range_tb -Mdir "$unit" -o ddc_regs_range_tb \
-       $models rtl/ddc_pkg.sv rtl/ddc_clock_gate.sv rtl/ddc_regs.sv tb/ddc_tb_pkg.sv tb/ddc_regs_range_tb.sv \
+       $models rtl/ddc_pkg.sv rtl/ddc_clock_gate.sv rtl/ddc_revision_cell.sv rtl/ddc_regs.sv tb/ddc_tb_pkg.sv \
+       tb/ddc_regs_range_tb.sv \
        > "$unit.build.log" 2>&1; then
     "$unit/ddc_regs_range_tb" > "$log" 2>&1
   else
