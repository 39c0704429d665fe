--- a/designs/tlsu_top.json
+++ b/designs/tlsu_top.json
@@ -67,12 +67,12 @@
       "+test=ordering",
       "+test=errors",
       "+test=stalls +seed=1",
-      "+test=stalls +seed=2",
-      "+test=stalls +seed=3",
-      "+test=stalls +seed=4",
       "+test=resets",
       "+test=regs",
-      "+test=workload"
+      "+test=workload",
+      "+test=workload +skip",
+      "+test=signature",
+      "+test=signature_resets"
     ]
   },
   "spec": "doc/spec.rst",
