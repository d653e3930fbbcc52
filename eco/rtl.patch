--- a/rtl/fau_ahb_regs.sv
+++ b/rtl/fau_ahb_regs.sv
@@ -36,6 +36,7 @@
   input  logic [23:0]   snapshot_offset,
   input  logic [23:0]   snapshot_logical,
   input  logic [55:0]   snapshot_read_delay,
+  input  logic [7:0]    snapshot_refused,
   input  logic [7:0]    snapshot_pilot_lock,
   input  logic [47:0]   snapshot_pilot_phase,
   input  logic [511:0]  snapshot_counts
@@ -305,6 +306,7 @@
     if (select_lane_info) begin
       read_value[2:0] = snapshot_offset[3*lane_index +: 3];
       read_value[6:4] = snapshot_logical[3*lane_index +: 3];
+      read_value[7] = snapshot_refused[lane_index];
       read_value[14:8] = snapshot_read_delay[7*lane_index +: 7];
       read_value[21:16] = snapshot_pilot_phase[6*lane_index +: 6];
     end
--- a/rtl/fau_control.sv
+++ b/rtl/fau_control.sv
@@ -31,6 +31,7 @@
   input  logic [23:0] lane_offset,
   input  logic [23:0] lane_logical,
   input  logic [55:0] lane_read_delay,
+  input  logic [7:0]  lane_refused,
   input  logic [7:0]  pilot_lock,
   input  logic [47:0] pilot_phase,
   input  logic [7:0]  lock_loss,
@@ -67,6 +68,7 @@
   logic [23:0] snapshot_offset;
   logic [23:0] snapshot_logical;
   logic [55:0] snapshot_read_delay;
+  logic [7:0] snapshot_refused;
   logic [7:0] snapshot_pilot_lock;
   logic [47:0] snapshot_pilot_phase;
   logic [511:0] snapshot_counts;
@@ -114,6 +116,7 @@
     .snapshot_offset      (snapshot_offset),
     .snapshot_logical     (snapshot_logical),
     .snapshot_read_delay  (snapshot_read_delay),
+    .snapshot_refused     (snapshot_refused),
     .snapshot_pilot_lock  (snapshot_pilot_lock),
     .snapshot_pilot_phase (snapshot_pilot_phase),
     .snapshot_counts      (snapshot_counts)
@@ -159,6 +162,7 @@
     .lane_offset            (lane_offset),
     .lane_logical           (lane_logical),
     .lane_read_delay        (lane_read_delay),
+    .lane_refused           (lane_refused),
     .pilot_lock             (pilot_lock),
     .pilot_phase            (pilot_phase),
     .lock_loss              (lock_loss),
@@ -186,6 +190,7 @@
     .snapshot_offset        (snapshot_offset),
     .snapshot_logical       (snapshot_logical),
     .snapshot_read_delay    (snapshot_read_delay),
+    .snapshot_refused       (snapshot_refused),
     .snapshot_pilot_lock    (snapshot_pilot_lock),
     .snapshot_pilot_phase   (snapshot_pilot_phase),
     .snapshot_counts        (snapshot_counts)
--- a/rtl/fau_stats.sv
+++ b/rtl/fau_stats.sv
@@ -15,6 +15,7 @@
   input  logic [23:0]  lane_offset,
   input  logic [23:0]  lane_logical,
   input  logic [55:0]  lane_read_delay,
+  input  logic [7:0]   lane_refused,
   input  logic [7:0]   pilot_lock,
   input  logic [47:0]  pilot_phase,
   input  logic [7:0]   lock_loss,
@@ -42,6 +43,7 @@
   output logic [23:0]  snapshot_offset,
   output logic [23:0]  snapshot_logical,
   output logic [55:0]  snapshot_read_delay,
+  output logic [7:0]   snapshot_refused,
   output logic [7:0]   snapshot_pilot_lock,
   output logic [47:0]  snapshot_pilot_phase,
   output logic [511:0] snapshot_counts
@@ -150,6 +152,7 @@
       snapshot_offset <= '0;
       snapshot_logical <= '0;
       snapshot_read_delay <= '0;
+      snapshot_refused <= '0;
       snapshot_pilot_lock <= '0;
       snapshot_pilot_phase <= '0;
     end else if (snapshot_strobe) begin
@@ -161,6 +164,7 @@
       snapshot_offset <= lane_offset;
       snapshot_logical <= lane_logical;
       snapshot_read_delay <= lane_read_delay;
+      snapshot_refused <= lane_refused;
       snapshot_pilot_lock <= pilot_lock;
       snapshot_pilot_phase <= pilot_phase;
     end
--- a/rtl/fau_top.sv
+++ b/rtl/fau_top.sv
@@ -78,6 +78,9 @@
   logic [LANES-1:0][OFFSET_WIDTH-1:0] offset;
   logic [LANES-1:0] lock_loss;
   logic [LANES-1:0][SKEW_WIDTH-1:0] target_skew;
+  logic [LANES-1:0] target_refused;
+  logic [LANES-1:0] switch_refused;
+  logic [LANES-1:0] read_refused;
   logic target_follow;
   logic switch_armed;
   logic [COUNT_WIDTH-1:0] switch_count;
@@ -441,6 +444,8 @@
     .offset            (offset),
     .lock_loss         (lock_loss),
     .target_skew       (target_skew),
+    .target_refused    (target_refused),
+    .switch_refused    (switch_refused),
     .target_follow     (target_follow),
     .switch_armed      (switch_armed),
     .switch_count      (switch_count),
@@ -479,12 +484,16 @@
     .target_skew       (target_skew),
     .target_follow     (target_follow),
     .lane_enabled      (lane_enabled),
+    .locked            (locked),
+    .switch_refused    (switch_refused),
+    .target_refused    (target_refused),
     .ram_write_enable  (ram_write_enable),
     .ram_write_address (ram_write_address),
     .ram_read_enable   (ram_read_enable),
     .ram_read_address  (ram_read_address),
     .ram_read_data     (ram_read_data),
     .read_delay        (read_delay),
+    .read_refused      (read_refused),
     .switch_done       (switch_done),
     .capture_valid     (capture_valid),
     .capture_count     (capture_count),
@@ -723,6 +732,7 @@
     .lane_offset         (offset_value),
     .lane_logical        (lane_logical),
     .lane_read_delay     (read_delay),
+    .lane_refused        (read_refused),
     .pilot_lock          (pilot_lock),
     .pilot_phase         (pilot_phase),
     .lock_loss           (lock_loss),
--- a/rtl/fau_tracker.sv
+++ b/rtl/fau_tracker.sv
@@ -21,6 +21,8 @@
   output logic [LANES-1:0][OFFSET_WIDTH-1:0]    offset,
   output logic [LANES-1:0]                      lock_loss,
   output logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew,
+  output logic [LANES-1:0]                      target_refused,
+  output logic [LANES-1:0]                      switch_refused,
   output logic                                  target_follow,
   output logic                                  switch_armed,
   output logic [COUNT_WIDTH-1:0]                switch_count,
@@ -152,7 +154,8 @@
     .target_position (target_position),
     .target_seq      (target_seq),
     .target_set      (target_set),
-    .target_skew     (target_skew)
+    .target_skew     (target_skew),
+    .target_refused  (target_refused)
   );
 
   // block events of the reference alignment
@@ -302,6 +305,7 @@
       switch_seq <= '0;
       switch_origin <= '0;
       switch_set <= '0;
+      switch_refused <= '0;
       switch_skew <= '0;
       switch_shift <= '0;
     end else if (switch_fire) begin
@@ -322,6 +326,7 @@
         switch_seq <= target_seq;
         switch_origin <= target_origin;
         switch_set <= target_set;
+        switch_refused <= target_refused;
         switch_skew <= target_skew;
         switch_shift <= shift_words;
       end
--- a/rtl/fau_tracker_target.sv
+++ b/rtl/fau_tracker_target.sv
@@ -15,10 +15,15 @@
   output logic [COUNT_WIDTH-1:0]                target_position,
   output logic [SEQ_WIDTH-1:0]                  target_seq,
   output logic [LANES-1:0]                      target_set,
-  output logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew
+  output logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew,
+  output logic [LANES-1:0]                      target_refused
 );
 
   localparam int INDEX_WIDTH = $clog2(LANES);
+  localparam int REACH_WIDTH = $clog2(LANES + 1);
+  localparam int PAIRS = LANES * (LANES - 1) / 2;
+  localparam logic [COUNT_WIDTH-1:0] WINDOW_WRAP = COUNT_WIDTH'((1 << COUNT_WIDTH) - MAX_SKEW);
+  localparam logic [COUNT_WIDTH-1:0] HALF_RANGE = COUNT_WIDTH'(1 << (COUNT_WIDTH - 1));
 
   typedef struct packed {
     logic                   valid;
@@ -26,51 +31,115 @@
     logic [COUNT_WIDTH-1:0] origin;
   } entrant_t;
 
-  entrant_t [LANES-1:0] round_one;
-  entrant_t [LANES/2-1:0] round_two;
-  entrant_t [LANES/4-1:0] round_three;
-  entrant_t [LANES/4-1:0] finalists;
-  entrant_t winner;
   entrant_t latest;
+  logic [LANES-1:0][LANES-1:0] behind;
+  logic [COUNT_WIDTH-1:0] pair_difference;
+  logic [LANES-1:0][REACH_WIDTH-1:0] reach;
+  logic [PAIRS-1:0] later;
+  logic [LANES-1:0][REACH_WIDTH-1:0] lane_reach;
+  logic [PAIRS-1:0] lane_later;
+  logic [LANES/2-1:0][INDEX_WIDTH-1:0] round_two;
+  logic [LANES/4-1:0][INDEX_WIDTH-1:0] round_three;
+  logic [INDEX_WIDTH-1:0] winner;
   logic [LANES-1:0][COUNT_WIDTH-1:0] skew_full;
   logic [LANES-1:0] aligned;
+  logic [LANES-1:0] locked_before;
+  logic [LANES-1:0] locked_counted;
 
-  // the later of two locked lanes, by signed origin difference
-  function automatic entrant_t later(input entrant_t first, input entrant_t second);
-    logic [COUNT_WIDTH-1:0] difference;
-    difference = second.origin - first.origin;
-    if (second.valid && (!first.valid || (!difference[COUNT_WIDTH-1] && difference != '0))) begin
-      return second;
-    end
-    return first;
+  // position of the pair of lanes first < second among the pair bits
+  function automatic int pair_index(input int first, input int second);
+    return first * (2 * LANES - first - 1) / 2 + second - first - 1;
   endfunction
 
-  // latest locked lane, in two steps
+  // For each locked lane, the locked lanes whose blocks arrive up to the
+  // window before its own, itself included, and for each pair whether the
+  // higher-numbered lane is the later. One difference serves a pair: O_a - O_b
+  // lies in 0 to 125 when b's blocks arrive up to 125 words before a's, in
+  // -125 to 0 when a's arrive up to 125 words before b's, and in -8,191 to -1
+  // when b is the later.
   always_comb begin
-    for (int i = 0; i < LANES; i++) begin
-      round_one[i] = '{valid: locked[i], index: INDEX_WIDTH'(i), origin: origin[i]};
+    later = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      behind[lane][lane] = locked[lane];
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int other = lane + 1; other < LANES; other++) begin
+        pair_difference = origin[lane] - origin[other];
+        behind[lane][other] = locked[lane] && locked[other] && pair_difference <= COUNT_WIDTH'(MAX_SKEW);
+        behind[other][lane] = locked[lane] && locked[other] && (pair_difference == '0 || pair_difference >= WINDOW_WRAP);
+        later[pair_index(lane, other)] = pair_difference[COUNT_WIDTH-1] && pair_difference != HALF_RANGE;
+      end
     end
+    for (int lane = 0; lane < LANES; lane++) begin
+      reach[lane] = '0;
+      for (int other = 0; other < LANES; other++) begin
+        reach[lane] = reach[lane] + REACH_WIDTH'(behind[lane][other]);
+      end
+    end
+  end
+
+  // An origin changes only while its lane is not locked, so a lane locked a
+  // cycle earlier still has the origin that its counts were taken from.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_reach <= '0;
+      lane_later <= '0;
+    end else begin
+      lane_reach <= reach;
+      lane_later <= later;
+    end
+  end
+
+  // whether the higher-numbered of two lanes takes the place of the other:
+  // more lanes counted, or as many and the later origin
+  function automatic logic takes_over(input logic [INDEX_WIDTH-1:0] first, input logic [INDEX_WIDTH-1:0] second,
+                                      input logic [LANES-1:0] valid, input logic [LANES-1:0][REACH_WIDTH-1:0] counts,
+                                      input logic [PAIRS-1:0] order);
+    if (!valid[second]) begin
+      return 1'b0;
+    end
+    if (!valid[first] || counts[second] > counts[first]) begin
+      return 1'b1;
+    end
+    return counts[second] == counts[first] && order[pair_index(int'(first), int'(second))];
+  endfunction
+
+  // reference lane in fixed pairs: 0-1, 2-3, 4-5, 6-7, then the winners
+  always_comb begin
     for (int i = 0; i < LANES / 2; i++) begin
-      round_two[i] = later(round_one[2*i], round_one[2*i+1]);
+      round_two[i] = takes_over(INDEX_WIDTH'(2*i), INDEX_WIDTH'(2*i+1), locked_before, lane_reach, lane_later)
+                     ? INDEX_WIDTH'(2*i+1) : INDEX_WIDTH'(2*i);
     end
     for (int i = 0; i < LANES / 4; i++) begin
-      round_three[i] = later(round_two[2*i], round_two[2*i+1]);
+      round_three[i] = takes_over(round_two[2*i], round_two[2*i+1], locked_before, lane_reach, lane_later)
+                       ? round_two[2*i+1] : round_two[2*i];
     end
+    winner = takes_over(round_three[0], round_three[1], locked_before, lane_reach, lane_later)
+             ? round_three[1] : round_three[0];
   end
 
-  assign winner = later(finalists[0], finalists[1]);
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      finalists <= '0;
       latest <= '0;
     end else begin
-      finalists <= round_three;
-      latest <= winner;
+      latest <= '{valid: locked_before[winner], index: winner, origin: origin[winner]};
+    end
+  end
+
+  // lanes locked when the reference was chosen
+  // A lane that locked since then can look refused against a reference that
+  // did not count it, so only lanes locked two cycles earlier are refused.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      locked_before <= '0;
+      locked_counted <= '0;
+    end else begin
+      locked_before <= locked;
+      locked_counted <= locked_before;
     end
   end
 
-  // skews against the latest lane, refused above the window
+  // skews against the reference, refused when negative or above the window
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
       skew_full[i] = latest.origin - origin[i];
@@ -86,12 +155,14 @@
       target_seq <= '0;
       target_set <= '0;
       target_skew <= '0;
+      target_refused <= '0;
     end else begin
       target_valid <= latest.valid && locked[latest.index];
       target_origin <= latest.origin;
       target_position <= position[latest.index];
       target_seq <= expected_seq[latest.index];
       target_set <= aligned;
+      target_refused <= locked & locked_counted & ~aligned & {LANES{latest.valid}};
       for (int i = 0; i < LANES; i++) begin
         target_skew[i] <= aligned[i] ? skew_full[i][SKEW_WIDTH-1:0] : '0;
       end
--- a/rtl/fau_window.sv
+++ b/rtl/fau_window.sv
@@ -17,12 +17,16 @@
   input  logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew,
   input  logic                                  target_follow,
   input  logic [LANES-1:0]                      lane_enabled,
+  input  logic [LANES-1:0]                      locked,
+  input  logic [LANES-1:0]                      switch_refused,
+  input  logic [LANES-1:0]                      target_refused,
   output logic                                  ram_write_enable,
   output logic [ADDRESS_WIDTH-1:0]              ram_write_address,
   output logic [LANES-1:0]                      ram_read_enable,
   output logic [LANES-1:0][ADDRESS_WIDTH-1:0]   ram_read_address,
   input  logic [LANES-1:0][WORD_WIDTH-1:0]      ram_read_data,
   output logic [LANES-1:0][SKEW_WIDTH-1:0]      read_delay,
+  output logic [LANES-1:0]                      read_refused,
   output logic                                  switch_done,
   output logic                                  capture_valid,
   output logic [COUNT_WIDTH-1:0]                capture_count,
@@ -137,6 +141,23 @@
     end
   end
 
+  // refused lanes, moved with the read skews so that both show one reference
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_refused <= '0;
+    end else begin
+      for (int i = 0; i < LANES; i++) begin
+        if (switch_hit) begin
+          read_refused[i] <= switch_refused[i] && locked[i];
+        end else if (lane_enabled[i] || !target_follow) begin
+          read_refused[i] <= read_refused[i] && locked[i];
+        end else begin
+          read_refused[i] <= target_refused[i];
+        end
+      end
+    end
+  end
+
   // slots read again after the latest lane moved later
   // A switch adds its shift to the repeats still owed by an earlier one, and a
   // switch to an earlier lane pays them back first.
