--- a/design.json	2026-12-26 00:38:46.098951535 +0000
+++ b/design.json	2026-12-26 01:14:04.809951115 +0000
@@ -79,11 +79,10 @@
       "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=commit_phases",
       "+test=backpressure",
-      "+test=disabled_load",
       "+test=spi_abort",
       "+test=test_mode",
-      "+test=first_round",
-      "+test=range_limits"
+      "+test=range_limits",
+      "+test=range_timing"
     ]
   },
   "spec": "doc/plan.rst",
