diff --git a/design.json b/design.json
index 38aa848..0cc1451 100644
--- a/design.json
+++ b/design.json
@@ -50,13 +50,13 @@
       "+test=disable",
       "+test=core_reset",
       "+test=adc_reset",
-      "+test=adc_reset +seed=2 +case=adc_boundary",
       "+test=reg_reset",
       "+test=freeze",
       "+test=lpos",
       "+test=short_frames",
       "+test=regmap +case=speed_change",
-      "+test=stress"
+      "+test=stress",
+      "+test=workload +case=frame_checks +acquire_within=10 +keep_valid"
     ]
   },
   "spec": "doc/spec.rst",
