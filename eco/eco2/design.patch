diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -61,14 +61,14 @@
       "+test=workload",
       "+test=idle",
       "+test=quarter",
-      "+test=nav_burst",
-      "+test=nav_order",
-      "+test=nav_tick",
+      "+test=nav_burst +then=nav_flood",
+      "+test=nav_order +then=nav_rescan",
+      "+test=nav_tick +then=nav_restart",
       "+test=expiry_wrap +then=discard_set",
       "+test=enables",
       "+test=draws",
       "+test=core_reset",
-      "+test=axi_reset",
+      "+test=axi_reset +then=axi_abandon",
       "+test=registers +then=discard_w1c"
     ]
   },
