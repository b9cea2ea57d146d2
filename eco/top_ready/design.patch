diff -ru a/designs/sdu_top.json b/designs/sdu_top.json
--- a/designs/sdu_top.json	2026-12-22 00:48:54.378904064 +0000
+++ b/designs/sdu_top.json	2026-12-22 01:13:46.420246102 +0000
@@ -77,7 +77,8 @@
       "+test=resets",
       "+test=hazards",
       "+test=model",
-      "+test=l2_order"
+      "+test=l2_order",
+      "+test=core_ready"
     ]
   },
   "spec": "doc/interface.rst",
