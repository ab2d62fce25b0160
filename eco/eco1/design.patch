--- a/design.json
+++ b/design.json
@@ -64,12 +64,12 @@
       "+test=nav_burst",
       "+test=nav_order",
       "+test=nav_tick",
-      "+test=expiry_wrap",
+      "+test=expiry_wrap +then=discard_set",
       "+test=enables",
       "+test=draws",
       "+test=core_reset",
       "+test=axi_reset",
-      "+test=registers"
+      "+test=registers +then=discard_w1c"
     ]
   },
   "spec": "doc/specification.rst",
