diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
       "+test=pilots +seed=9",
       "+test=resets +seed=10 +verilator+rand+reset+2",
       "+test=registers +seed=11",
-      "+test=lanes +seed=18"
+      "+test=lanes +seed=18 +then=refused_switch"
     ],
     "timescale": "1ns/1ps"
   },
