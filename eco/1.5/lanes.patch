--- a/rtl/ddc_chip.sv	2026-12-26 00:32:46.664332047 +0000
+++ b/rtl/ddc_chip.sv	2026-12-26 00:32:46.669697921 +0000
@@ -3,7 +3,7 @@
 module ddc_chip
   import ddc_pkg::*;
 #(
-  parameter int LANES = 4
+  parameter int LANES = 5
 ) (
   input  logic       core_clk,
   input  logic       rst_n,
--- a/tb/ddc_tb.sv	2026-12-26 00:32:46.666977318 +0000
+++ b/tb/ddc_tb.sv	2026-12-26 00:32:46.672410528 +0000
@@ -3,7 +3,7 @@
 `timescale 1ns/1ps
 
 module ddc_tb #(
-  parameter int LANES = 4
+  parameter int LANES = 5
 );
   import ddc_tb_pkg::*;
 
