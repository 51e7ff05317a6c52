diff --git a/design.json b/design.json
index 43cf26f..86721d1 100644
--- a/design.json
+++ b/design.json
@@ -76,8 +76,8 @@
       "+test=reset_length +seed=6",
       "+test=test_mode +seed=7",
       "+test=vectors",
-      "+test=lines +seed=11",
-      "+test=reset_length +seed=12"
+      "+test=lines,restart +seed=11",
+      "+test=reset_length,restart +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
