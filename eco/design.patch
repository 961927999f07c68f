--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=disabled_load",
       "+test=spi_abort",
       "+test=test_mode",
-      "+test=first_round"
+      "+test=first_round",
+      "+test=range_limits"
     ]
   },
   "spec": "doc/plan.rst",
