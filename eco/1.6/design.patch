--- a/design.json
+++ b/design.json
@@ -82,7 +82,8 @@
       "+test=spi_abort",
       "+test=test_mode",
       "+test=range_limits",
-      "+test=range_timing"
+      "+test=range_timing",
+      "+test=loop_floor"
     ]
   },
   "spec": "doc/plan.rst",
