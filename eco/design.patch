--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=overrun",
       "+test=shortshots",
       "+test=commit",
-      "+test=random"
+      "+test=random",
+      "+test=stop_irq"
     ],
     "timescale": "1ns/1ps"
   },
