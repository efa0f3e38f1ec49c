--- a/design.json
+++ b/design.json
@@ -86,7 +86,8 @@
       "+test=shortshots",
       "+test=commit",
       "+test=random",
-      "+test=stop_irq"
+      "+test=stop_irq",
+      "+test=shot_overrun"
     ],
     "timescale": "1ns/1ps"
   },
