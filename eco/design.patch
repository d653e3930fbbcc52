--- a/design.json
+++ b/design.json
@@ -71,13 +71,13 @@
     "seconds": 10,
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=order +seed=2",
+      "+test=order +seed=2 +then=refused_bit",
       "+test=latency +seed=3",
       "+test=stall +seed=4",
-      "+test=offsets +seed=5",
-      "+test=skew +seed=6",
+      "+test=offsets +seed=5 +then=ties",
+      "+test=skew +seed=6 +then=groups",
       "+test=tokens +seed=7",
-      "+test=latest +seed=8",
+      "+test=latest +seed=8 +then=group_moves",
       "+test=pilots +seed=9",
       "+test=resets +seed=10 +verilator+rand+reset+2",
       "+test=registers +seed=11",
