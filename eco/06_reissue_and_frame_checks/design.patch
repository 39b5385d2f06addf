diff --git a/design.json b/design.json
index 38aa848..1025bc9 100644
--- a/design.json
+++ b/design.json
@@ -56,7 +56,9 @@
       "+test=lpos",
       "+test=short_frames",
       "+test=regmap +case=speed_change",
-      "+test=stress"
+      "+test=stress",
+      "+test=workload +case=false_lock +acquire_within=10 +keep_valid",
+      "+test=workload +case=lateral_trap +acquire_within=10 +keep_valid"
     ]
   },
   "spec": "doc/spec.rst",
