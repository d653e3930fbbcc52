diff -ru a/rtl/fau_tracker.sv b/rtl/fau_tracker.sv
--- a/rtl/fau_tracker.sv	2026-12-27 00:15:44.036447380 +0000
+++ b/rtl/fau_tracker.sv	2026-12-27 00:15:54.543502261 +0000
@@ -66,6 +66,7 @@
   logic [COUNT_WIDTH-1:0] target_position;
   logic [SEQ_WIDTH-1:0] target_seq;
   logic [LANES-1:0] target_set;
+  logic [LANES-1:0] target_outside;
 
   logic reference_valid;
   logic [COUNT_WIDTH-1:0] reference_origin;
@@ -165,7 +166,8 @@
     .target_seq      (target_seq),
     .target_set      (target_set),
     .target_skew     (target_skew),
-    .target_refused  (target_refused)
+    .target_refused  (target_refused),
+    .target_outside  (target_outside)
   );
 
   // block events of the reference alignment
@@ -298,7 +300,8 @@
     end
   end
 
-  // switch to a new latest lane at its next block start
+  // switch to a reference at another origin, at the block start whose token
+  // its lane expects next
   assign lead = target_position - write_count_next;
   assign needs_switch = target_valid && (!reference_valid || target_origin != reference_origin);
   assign arm = !switch_armed && needs_switch && !lead[COUNT_WIDTH-1] && lead >= ARM_MARGIN;
@@ -353,7 +356,7 @@
         switch_origin <= target_origin;
         switch_index <= target_index;
         switch_set <= target_set;
-        switch_refused <= target_refused;
+        switch_refused <= target_outside;
         switch_skew <= target_skew;
         switch_shift <= shift_words;
       end
diff -ru a/rtl/fau_tracker_target.sv b/rtl/fau_tracker_target.sv
--- a/rtl/fau_tracker_target.sv	2026-12-27 00:15:44.037854666 +0000
+++ b/rtl/fau_tracker_target.sv	2026-12-27 00:15:50.111671494 +0000
@@ -17,7 +17,8 @@
   output logic [SEQ_WIDTH-1:0]                  target_seq,
   output logic [LANES-1:0]                      target_set,
   output logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew,
-  output logic [LANES-1:0]                      target_refused
+  output logic [LANES-1:0]                      target_refused,
+  output logic [LANES-1:0]                      target_outside
 );
 
   localparam int INDEX_WIDTH = $clog2(LANES);
@@ -129,7 +130,8 @@
 
   // lanes locked when the reference was chosen
   // A lane that locked since then can look refused against a reference that
-  // did not count it, so only lanes locked two cycles earlier are refused.
+  // did not count it, so the refused set that follows the target takes only
+  // lanes locked two cycles earlier.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       locked_before <= '0;
@@ -172,4 +174,7 @@
     end
   end
 
+  // locked lanes that the target's own skews refuse, for a switch to take
+  assign target_outside = locked_before & ~target_set;
+
 endmodule
