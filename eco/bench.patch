--- a/design.json
+++ b/design.json
@@ -51,7 +51,8 @@
       "+test=slots +seed=7",
       "+test=regs +seed=8",
       "+test=resets +seed=9",
-      "+test=random +seed=10"
+      "+test=random +seed=10",
+      "+test=stab +seed=11"
     ]
   },
   "spec": "doc/spec.rst",
