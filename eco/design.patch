--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=updates +then=cfg_window",
       "+test=target",
       "+test=malformed",
-      "+test=saturate",
+      "+test=saturate +then=clipped",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
