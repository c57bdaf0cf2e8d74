Release 1.1 sign-off bench: scan_progress takes the place of both_resets +seed=7,
which moves to the RTL-only runs, because the sign-off bench holds twelve runs.

--- a/design.json
+++ b/design.json
@@ -66,11 +66,11 @@
       "+test=errors +seed=4",
       "+test=core_reset +seed=5",
       "+test=cfg_reset +seed=6",
-      "+test=both_resets +seed=7",
       "+test=drive_failure +seed=8",
       "+test=double_first +seed=11",
       "+test=drop_rounds +seed=12",
-      "+test=coef_access +seed=15"
+      "+test=coef_access +seed=15",
+      "+test=scan_progress +seed=16"
     ]
   },
   "spec": "doc/interface.rst",
