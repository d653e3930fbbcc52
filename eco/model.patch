diff --git a/model/fau_model_pkg.sv b/model/fau_model_pkg.sv
index deca63b..1dd9fb3 100644
--- a/model/fau_model_pkg.sv
+++ b/model/fau_model_pkg.sv
@@ -162,7 +162,20 @@ package fau_model_pkg;
     return 1;
   endfunction
 
-  // read slots still owed as repeats after the latest lane moves later (move > 0) or earlier
+  // origin difference as the tracker takes it, a signed 14-bit number
+  function automatic int origin_distance(input int later, input int earlier);
+    logic signed [13:0] difference;
+    difference = 14'(later - earlier);
+    return int'(difference);
+  endfunction
+
+  function automatic bit within_window(input int reference_origin, input int origin);
+    int distance;
+    distance = origin_distance(reference_origin, origin);
+    return distance >= 0 && distance <= MAX_SKEW;
+  endfunction
+
+  // read slots still owed as repeats after the reference moves later (move > 0) or earlier
   function automatic int owed_repeats(input int owed, input int move);
     int total;
     total = owed + move;
@@ -206,6 +219,62 @@ package fau_model_pkg;
     endfunction
   endclass
 
+  // The tracker's choice among locked lanes, from their origins in common words. The reference is
+  // the locked lane with the most locked lanes 0 to 125 words behind it. Equal counts go to the
+  // later origin, in pairs 0/1, 2/3, 4/5, 6/7, then the winners of 0/1 and 2/3 and of 4/5 and 6/7,
+  // then the last two. The higher lane of a pair wins on a larger count, or on an equal count and
+  // an origin 1 to 8,191 words later, so equal origins keep the lower lane.
+  class fau_tracker_view;
+    static function int reference_lane(input int origin[LANES], input bit locked[LANES]);
+      int count[LANES];
+      int contender[LANES];
+      int first;
+      int second;
+      for (int lane = 0; lane < LANES; lane++) begin
+        count[lane] = 0;
+        for (int other = 0; other < LANES; other++) begin
+          if (locked[lane] && locked[other] && within_window(origin[lane], origin[other])) begin
+            count[lane]++;
+          end
+        end
+        contender[lane] = locked[lane] ? lane : -1;
+      end
+      for (int width = LANES; width > 1; width = width / 2) begin
+        for (int pair = 0; pair < width / 2; pair++) begin
+          first = contender[2*pair];
+          second = contender[2*pair + 1];
+          if (first < 0 || (second >= 0 && (count[second] > count[first]
+              || (count[second] == count[first] && origin_distance(origin[second], origin[first]) > 0)))) begin
+            contender[pair] = second;
+          end else begin
+            contender[pair] = first;
+          end
+        end
+      end
+      return contender[0];
+    endfunction
+
+    // Read delay and refusal of every lane with a known origin. A refused lane, whose skew is
+    // negative or beyond the window, reads at the reference's delay. Unknown lanes get -1.
+    static function void lanes(input int origin[LANES], input bit known[LANES], input bit locked[LANES],
+                               output int delay[LANES], output bit refused[LANES]);
+      int chosen;
+      bit counted[LANES];
+      for (int lane = 0; lane < LANES; lane++) begin
+        counted[lane] = locked[lane] && known[lane];
+      end
+      chosen = reference_lane(origin, counted);
+      for (int lane = 0; lane < LANES; lane++) begin
+        refused[lane] = 0;
+        delay[lane] = -1;
+        if (known[lane] && chosen >= 0) begin
+          refused[lane] = counted[lane] && !within_window(origin[chosen], origin[lane]);
+          delay[lane] = within_window(origin[chosen], origin[lane]) ? 2 + origin_distance(origin[chosen], origin[lane]) : 2;
+        end
+      end
+    endfunction
+  endclass
+
   typedef struct {
     int lane;
     int position;
