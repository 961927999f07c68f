--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=workload",
       "+test=registers",
       "+test=reset_each",
-      "+test=reset_all +seed=3",
+      "+test=irq_polarity",
       "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=commit_phases",
       "+test=backpressure",
