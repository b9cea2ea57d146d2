diff -ru a/designs/sdu_slice.json b/designs/sdu_slice.json
--- a/designs/sdu_slice.json	2026-12-22 00:36:58.264045937 +0000
+++ b/designs/sdu_slice.json	2026-12-22 01:13:46.415497118 +0000
@@ -66,7 +66,8 @@
       "+test=resets",
       "+test=hazards",
       "+test=model",
-      "+test=l2_order"
+      "+test=l2_order",
+      "+test=stream"
     ]
   },
   "spec": "doc/interface.rst",
