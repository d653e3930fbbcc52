diff -ru a/tb/fau_tb.sv b/tb/fau_tb.sv
--- a/tb/fau_tb.sv
+++ b/tb/fau_tb.sv
@@ -1586,6 +1586,7 @@
       "group_moves": test_group_moves();
       "ties": test_ties();
       "refused_bit": test_refused_bit();
+      "refused_switch": test_refused_switch();
       "sync_pairs": test_sync_pairs();
       "token_types": test_token_types();
       "early_token": test_early_token();
diff -ru a/tb/fau_tb_tests.svh b/tb/fau_tb_tests.svh
--- a/tb/fau_tb_tests.svh
+++ b/tb/fau_tb_tests.svh
@@ -2810,6 +2810,151 @@
     end
   endtask
 
+  // The latest lane and a lane 4 words ahead of it are lost in the same cycle for 40 cycles, with
+  // six lanes 10 to 100 words ahead and lock_count 1. Back again, the lane ahead locks at its first
+  // token two clk_half edges before the latest lane, so the switch to it is armed first and refuses
+  // the latest lane until the switch to that lane at its block start after next. The six lanes'
+  // read delays give the reference in force at each snapshot, and every snapshot between the two
+  // switches must show the latest lane refused at read delay 2.
+  task automatic test_refused_switch();
+    int origin[LANES];
+    logic [23:0] order;
+    int latest;
+    int ahead;
+    logic [7:0] six;
+    logic [7:0] locked[3];
+    int reference[3];
+    int delays[3][LANES];
+    bit refused[3][LANES];
+    logic [31:0] status;
+    logic [31:0] info[LANES];
+    int block;
+    int state;
+    int seen[3];
+    int last_before;
+    int first_after;
+    string states;
+    string what;
+    quiet_lanes();
+    stream.frame_length = 2;
+    watchdog_cycles = cycle + 100000;
+    order = fau_stream::shuffle(random.next());
+    latest = order[2:0];
+    ahead = order[5:3];
+    six = 8'hFF & ~(8'h01 << latest) & ~(8'h01 << ahead);
+    for (int lane = 0; lane < LANES; lane++) begin
+      origin[lane] = lane == latest ? 100 : (lane == ahead ? 96 : 100 - random.range(10, 100));
+      lag[lane] = 0;
+    end
+    place_origins(origin);
+    fresh_start();
+
+    // the transfer register keeps its value through the bus reset, so the whole set is written
+    bus_write(ADDR_LOCK_CFG, 32'h0000_0041);
+    bus_write(ADDR_PILOT_CFG, PILOT_CFG_DEFAULT);
+    bus_write(ADDR_LANE_ENABLE, LANE_ENABLE_DEFAULT);
+    bus_transfer("lock 1");
+    wait_aligned(3000, "refused switch acquisition");
+    check_statistics("refused switch acquisition");
+    $display("refused switch: lane %0d latest, lane %0d 4 words ahead", latest, ahead);
+
+    // the references before, between and after the two switches
+    locked[0] = six;
+    locked[1] = six | (8'h01 << ahead);
+    locked[2] = 8'hFF;
+    for (int step = 0; step < 3; step++) begin
+      reference[step] = lanes_with(locked[step], delays[step], refused[step]);
+    end
+    if (six[reference[0]] !== 1'b1 || reference[1] != ahead || reference[2] != latest) begin
+      fail($sformatf("refused switch: references %0d, %0d and %0d from the placement, expected one of %b, then %0d and %0d",
+                     reference[0], reference[1], reference[2], six, ahead, latest));
+    end
+
+    states = "";
+    seen = '{0, 0, 0};
+    last_before = -1;
+    first_after = -1;
+    for (int position = 0; position <= 160; position += 4) begin
+      block = newest_block[ahead] + 1;
+      wait_marker(ahead, block);
+      wait_core(2 * BLOCK_WORDS - 100);
+      set_fault(latest, 1);
+      set_fault(ahead, 1);
+      wait_core(40);
+      set_fault(latest, 0);
+      set_fault(ahead, 0);
+      wait_marker(ahead, block + 2);
+      wait_core(position);
+      read_lane_state("refused switch", status, info);
+      what = $sformatf("refused switch, snapshot %0d cycles after lane %0d's first token", position, ahead);
+
+      // the six lanes show the reference in force
+      state = -1;
+      for (int step = 0; step < 3; step++) begin
+        bit match;
+        match = 1;
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (six[lane] && (info[lane][7] !== 1'b0 || int'(info[lane][14:8]) != delays[step][lane])) begin
+            match = 0;
+          end
+        end
+        if (match) begin
+          state = step;
+        end
+      end
+      states = {states, state < 0 ? "-" : $sformatf("%0d", state)};
+      if (state >= 0) begin
+        seen[state]++;
+      end
+      if (state == 0) begin
+        last_before = position;
+      end else if (state == 2 && first_after < 0) begin
+        first_after = position;
+      end
+
+      if (state < 0) begin
+        fail($sformatf("%s: LANE_INFO refused/delay%s matches no reference", what, info_line(info)));
+      end else if (state == 1) begin
+        if (status[15:0] !== 16'hFFFF) begin
+          fail($sformatf("%s: STATUS %h, expected every lane present and locked", what, status));
+        end
+        if (info[latest][7] !== 1'b1 || info[latest][14:8] !== 7'd2) begin
+          fail($sformatf("%s: lane %0d refused %b at read delay %0d, expected refused at delay 2 by lane %0d",
+                         what, latest, info[latest][7], info[latest][14:8], ahead));
+        end
+        if (info[ahead][7] !== 1'b0 || int'(info[ahead][14:8]) != delays[1][ahead]) begin
+          fail($sformatf("%s: reference %0d refused %b at read delay %0d, expected delay %0d",
+                         what, ahead, info[ahead][7], info[ahead][14:8], delays[1][ahead]));
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (info[lane][2:0] !== 3'(stream.offset_of(lane))) begin
+            fail($sformatf("%s: lane %0d offset %0d, expected %0d", what, lane, info[lane][2:0], stream.offset_of(lane)));
+          end
+        end
+      end else if (state == 2) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (info[lane][7] !== 1'b0 || int'(info[lane][14:8]) != delays[2][lane]) begin
+            fail($sformatf("%s: lane %0d refused %b at read delay %0d after the switch to lane %0d, expected delay %0d",
+                           what, lane, info[lane][7], info[lane][14:8], latest, delays[2][lane]));
+          end
+        end
+      end
+      wait_aligned(3000, what);
+      wait_core(BLOCK_WORDS);
+    end
+    $display("refused switch: states %s", states);
+    // the first snapshot comes after the switch to the latest remaining lane has fired
+    if (states.substr(0, 0) != "0" || seen[1] < 2 || seen[2] == 0 || last_before > first_after) begin
+      fail($sformatf("refused switch: the snapshots did not see the switch to lane %0d and then the one to lane %0d (%s)",
+                     ahead, latest, states));
+    end
+    bus_write(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT);
+    bus_transfer("lock defaults");
+    wait_core(2 * BLOCK_WORDS);
+    check_statistics("refused switch");
+    check_steady_status("refused switch");
+  endtask
+
   // A payload that holds the sync word, with a good token, one or two words after a bad marker.
   // A match one core cycle later leaves only its own token, so the bad marker is not counted in
   // DESC_DROP. Two cycles later both are reported, and the drop is counted. The traffic starts
