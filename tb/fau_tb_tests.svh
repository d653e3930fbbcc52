  // marker faults planned by the tests; every bad token is a descriptor drop
  function automatic void mark(input int lane, input int block, input int kind);
    stream.marker_fault[fau_stream::fault_key(lane, block)] = kind;
    if (kind != MARKER_NO_SYNC) begin
      expected_desc_drop[lane]++;
    end else if (stream.pilot_position[lane] < MARKER_SYMBOLS) begin
      // without its sync word the marker no longer replaces the pilot there
      expected_pilot_error[lane]++;
    end
  endfunction

  // until a block has left the output on every lane
  task automatic wait_block_out(input int block);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_marker(lane, block + 1);
    end
    wait_core(MAX_SKEW + 40);
  endtask

  // a lane enable set through a transfer; disabled lanes may turn zero before fec_aligned falls
  task automatic apply_lane_enable(input logic [7:0] enable, input string what);
    bit was_aligned;
    was_aligned = fec_aligned === 1'b1;
    bus_write(ADDR_LANE_ENABLE, {24'h0, enable});
    for (int lane = 0; lane < LANES; lane++) begin
      if (!enable[lane]) begin
        vanish_from[lane] = cycle;
        vanish_to[lane] = 32'h7FFF_FFFF;
        healthy[lane] = 0;
        expect_visible[lane] = 0;
      end
    end
    bus_transfer(what);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!enable[lane]) begin
        vanish_to[lane] = cycle + FALL_LIMIT;
        block_lane(lane, FALL_LIMIT + 4);
        if (was_aligned) begin
          fall_deadline = cycle + FALL_LIMIT;
        end
      end else begin
        unblock_lane(lane);
      end
    end
  endtask

  task automatic expect_all_visible(input bit on);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_visible[lane] = on && healthy[lane];
    end
  endtask

  task automatic check_steady_status(input string what);
    check_status(8'hFF, 8'hFF, 8'hFF, 1'b1, 1'b1, what);
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'h0000_00FF, what);
  endtask

  // an access whose address phase meets the first rising hclk edge from now
  task automatic bus_access_now(input bit write, input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] read_data, output bit error, output int waits);
    if (hclk === 1'b1) begin
      @(negedge hclk);
    end
    u_ahb.access(write, address, value, 3'b010, read_data, error, waits);
  endtask

  // two accesses back to back, the second's address phase in the first's data phase
  task automatic bus_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_value,
                          input bit second_write, input logic [11:0] second_address, input logic [31:0] second_value, input string what);
    @(negedge hclk);
    u_ahb.clear_queue();
    u_ahb.queue_access(first_write, first_address, first_value);
    u_ahb.queue_access(second_write, second_address, second_value);
    u_ahb.run_queue(0);
    if (u_ahb.result_error[0]) begin
      fail($sformatf("%s: the first access, at 0x%03h, got ERROR", what, first_address));
    end
  endtask

  // sustained full rate with every lane, random skews and lags, a new lane order at every frame
  task automatic test_workload();
    stream.frame_length = 4;
    stream.frame_random = 1;
    random_lanes(random.range(0, 7), 0, MAX_SKEW);
    random_lags();
    pilot_diagonal = 1;
    start_run();
    wait_aligned(3000, "workload acquisition");
    latency_state = STATE_ALIGNED;
    expect_steady = 1;
    expect_all_visible(1);
    check_statistics("workload acquisition");
    measuring = 1;
    wait_core(6000);
    measuring = 0;
    check_statistics("workload");
    check_steady_status("workload");
    check_lane_info(0, "workload");
    expect_steady = 0;
    expect_all_visible(0);
  endtask

  // A new order at every block, the latest lane's marker at offset 7 and 0, in both clk_half phases.
  // The markers keep their place after the traffic start, so starting the traffic one cycle later
  // against the reset release moves them to the other clk_half phase.
  task automatic test_order();
    int latest_lane;
    int partner;
    int blocks_before;
    int first_parity;
    int parity;
    bit phase_seen[2][2];
    stream.frame_length = 1;
    fixed_base = random.range(0, 63);
    phase_seen = '{'{0, 0}, '{0, 0}};
    for (int segment = 0; segment < 4; segment++) begin
      latest_lane = (segment * 3 + 1) % LANES;
      partner = (latest_lane + 4) % LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        skew_of[lane] = random.range(1, MAX_SKEW);
        offset_of[lane] = lane % 2 == 1 ? 7 : 0;
        lag[lane] = random.chance(50);
        stream.pilot_position[lane] = random.range(0, 63);
      end
      skew_of[latest_lane] = 0;
      offset_of[latest_lane] = segment < 2 ? 7 : 0;
      lag[latest_lane] = 1;
      skew_of[partner] = 0;
      offset_of[partner] = segment < 2 ? 0 : 7;
      lag[partner] = 0;
      if (segment == 0) begin
        start_run();
        first_parity = (cycle - release_edge) % 2;
      end else begin
        traffic_parity = (first_parity + segment) % 2;
        restart_traffic(RESET_EDGES, 0, 0);
        traffic_parity = -1;
      end
      wait_aligned(3000, $sformatf("order segment %0d", segment));
      parity = (arrival_edge[latest_lane][newest_block[latest_lane] % ARRIVALS] - release_edge) % 2;
      phase_seen[segment / 2][parity] = 1;
      blocks_before = strict_blocks;
      expect_steady = 1;
      expect_all_visible(1);
      wait_core(12 * BLOCK_WORDS);
      expect_steady = 0;
      expect_all_visible(0);
      if (strict_blocks - blocks_before < 10) begin
        fail($sformatf("order segment %0d: only %0d blocks checked while aligned", segment, strict_blocks - blocks_before));
      end
      check_statistics($sformatf("order segment %0d", segment));
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (!phase_seen[pair][0] || !phase_seen[pair][1]) begin
        fail($sformatf("order: the latest lane's markers at offset %0d met only one clk_half phase", pair == 0 ? 7 : 0));
      end
    end
  endtask

  // latency while acquiring, aligned, with a lane absent and after readmission, at lags 0 and 1
  task automatic test_latency_states();
    stream.frame_length = 3;
    stream.frame_random = 1;
    for (int segment = 0; segment < 2; segment++) begin
      random_lanes(5, 5, MAX_SKEW);
      skew_of[3] = 30;
      for (int lane = 0; lane < LANES; lane++) begin
        lag[lane] = segment == 1 && random.chance(50);
      end
      if (segment == 1) begin
        lag[5] = 0;
        lag[6] = 1;
        skew_of[6] = 0;
      end
      latency_state = STATE_ACQUIRING;
      if (segment == 0) begin
        set_fault(3, 1);
        start_run();
      end else begin
        restart_traffic(RESET_EDGES, 0, 0);
        set_fault(3, 1);
      end
      blocked_from[3] = 0;
      wait_core(10 * BLOCK_WORDS);
      if (fec_aligned === 1'b1) begin
        fail("fec_aligned high with lane 3 faulted");
      end
      set_fault(3, 0);
      wait_aligned(3000, $sformatf("latency segment %0d lane 3 joined", segment));
      latency_state = STATE_ALIGNED;
      wait_core(4 * BLOCK_WORDS);
      set_fault(2, 1);
      latency_state = STATE_ABSENT;
      wait_core(4 * BLOCK_WORDS);
      set_fault(2, 0);
      latency_state = STATE_READMITTED;
      wait_aligned(3000, $sformatf("latency segment %0d lane 2 readmitted", segment));
      wait_core(4 * BLOCK_WORDS);
      check_statistics($sformatf("latency segment %0d", segment));
      check_steady_status($sformatf("latency segment %0d", segment));
    end
    for (int state = 0; state < STATES; state++) begin
      if (latency_by_state[state] == 0) begin
        fail($sformatf("no latency measured in lock state %0d", state));
      end
    end
  endtask

  // one lane's valid stops for 10 cycles with no fault; the others carry on
  task automatic test_stall();
    int block;
    int skipped_before[LANES];
    stream.frame_length = 3;
    stream.frame_random = 1;
    random_lanes(0, 60, MAX_SKEW);
    skew_of[5] = 40;
    random_lags();
    start_run();
    wait_aligned(3000, "stall acquisition");
    check_statistics("stall acquisition");
    latency_state = STATE_ALIGNED;
    block = newest_block[5] + 1;
    wait_marker(5, block);
    wait_core(20);
    skipped_before = skipped_words;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_visible[lane] = lane != 5;
    end
    stall_start[5] = cycle + 1;
    stall_end[5] = cycle + 11;
    healthy[5] = 0;
    phase_known[5] = 0;
    blocked_from[5] = cycle + ABSENT_GRACE;
    blocked_to[5] = cycle + 10 + 16;
    lane_event(5, cycle + 1);
    wait_core(40);
    if (fec_aligned === 1'b1) begin
      fail("fec_aligned still high after lane 5 stalled");
    end
    wait_aligned(3000, "stalled lane readmitted");
    wait_core(4 * BLOCK_WORDS);
    expect_all_visible(0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (skipped_words[lane] != skipped_before[lane]) begin
        fail($sformatf("lane %0d skipped %0d words while lane 5 stalled", lane, skipped_words[lane] - skipped_before[lane]));
      end
    end
    check_statistics("stall");
    check_steady_status("stall");
    check_lane_info(0, "stall");
  endtask

  // every offset on the block's latest lanes, and a relock from offset 0 to 5
  task automatic test_offsets();
    stream.frame_length = 2;
    for (int lane = 0; lane < LANES; lane++) begin
      skew_of[lane] = 0;
      offset_of[lane] = lane;
      lag[lane] = 0;
      stream.pilot_position[lane] = random.range(0, 63);
    end
    start_run();
    wait_aligned(3000, "offsets acquisition");
    wait_core(6 * BLOCK_WORDS);
    set_fault(0, 1);
    wait_core(40);
    stream.move_lane(0, 0, 5);
    set_fault(0, 0);
    wait_aligned(3000, "lane 0 relocked at offset 5");
    wait_core(6 * BLOCK_WORDS);
    check_statistics("offsets segment 0");
    check_lane_info(0, "offsets segment 0");
    for (int lane = 0; lane < LANES; lane++) begin
      offset_of[lane] = (3 * lane) % 8;
      lag[lane] = lane < 4;
    end
    restart_traffic(RESET_EDGES, 0, 1);
    wait_aligned(3000, "offsets segment 1");
    expect_steady = 1;
    wait_core(8 * BLOCK_WORDS);
    expect_steady = 0;
    check_statistics("offsets segment 1");
    check_lane_info(0, "offsets segment 1");
    for (int offset = 0; offset < 8; offset++) begin
      if (offset_checks[offset] == 0) begin
        fail($sformatf("no latency measured at offset %0d", offset));
      end
    end
  endtask

  // skew 125 is aligned, 126 is refused, and lanes further apart than the window
  task automatic test_skew();
    int rises;
    stream.frame_length = 2;
    random_lanes(6, 0, MAX_SKEW - 1);
    skew_of[2] = MAX_SKEW;
    random_lags();
    start_run();
    wait_aligned(3000, "skew 125");
    expect_steady = 1;
    expect_all_visible(1);
    wait_core(6 * BLOCK_WORDS);
    expect_steady = 0;
    expect_all_visible(0);
    check_statistics("skew 125");
    check_steady_status("skew 125");
    check_lane_info(0, "skew 125");

    skew_of[2] = MAX_SKEW + 1;
    blocked_from[2] = 0;
    blocked_to[2] = -1;
    healthy[2] = 0;
    restart_traffic(RESET_EDGES, 0, 0);
    rises = aligned_rises;
    wait_core(8 * BLOCK_WORDS);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_visible[lane] = lane != 2;
    end
    wait_core(8 * BLOCK_WORDS);
    expect_all_visible(0);
    if (aligned_rises != rises) begin
      fail("fec_aligned rose with lane 2 at skew 126");
    end
    check_statistics("skew 126");
    check_status(8'hFF, 8'hFF, 8'hFB, 1'b0, 1'b1, "skew 126");
    beyond_window_moves();
  endtask

  // Lanes 0 to 5 lie 200 to 225 words ahead of lane 7 and lane 6 100 ahead, so the window
  // holds lanes 0 to 6 or lanes 6 and 7, never all eight. Lanes 6 and 7 return together after a
  // marker of lane 7: lane 6 locks first, and lane 7 locks before the switch to lane 6, so the
  // switch to lane 7 follows at its next block start, while repeats of the first move are still
  // owed. Lane 7 is then lost and comes back within the window.
  task automatic beyond_window_moves();
    int earliest;
    int first_move;
    int second_move;
    int between;
    int expected_run;
    earliest = random.range(0, 5);
    for (int lane = 0; lane < 6; lane++) begin
      skew_of[lane] = lane == earliest ? 200 : 200 + random.range(0, 25);
    end
    skew_of[6] = 100;
    skew_of[7] = 0;
    restart_traffic(RESET_EDGES, 0, 0);
    set_fault(6, 1);
    set_fault(7, 1);
    blocked_from[6] = 0;
    blocked_from[7] = 0;
    wait_core(10 * BLOCK_WORDS);
    bus_snapshot("lanes 0 to 5");
    check_status(8'h3F, 8'h3F, 8'h3F, 1'b0, 1'b1, "lanes 0 to 5");

    first_move = skew_of[earliest] - skew_of[6];
    second_move = skew_of[6] - skew_of[7];
    between = second_move % BLOCK_WORDS;
    expected_run = between + owed_repeats(owed_repeats(0, first_move) - between, second_move);
    wait_marker(7, newest_block[7] + 1);
    runs_seen.delete();
    beyond_window = 1;
    set_fault(6, 0);
    set_fault(7, 0);
    wait_core(8 * BLOCK_WORDS);
    beyond_window = 0;
    if (runs_seen.size() != 1 || runs_seen[0] != expected_run) begin
      fail($sformatf("%0d runs of fec_valid low after moves of %0d and %0d words %0d apart, the first of %0d slots, expected one of %0d",
                     runs_seen.size(), first_move, second_move, between, runs_seen.size() > 0 ? runs_seen[0] : 0, expected_run));
    end
    bus_snapshot("lanes 0 to 5 refused");
    check_status(8'hFF, 8'hFF, 8'hC0, 1'b0, 1'b1, "lanes 0 to 5 refused");
    check_lane_info(0, "lanes 0 to 5 refused");
    check_statistics("lanes 0 to 5 refused");

    set_fault(7, 1);
    wait_core(3 * BLOCK_WORDS);
    bus_snapshot("lane 7 lost");
    check_status(8'h7F, 8'h7F, 8'h7F, 1'b0, 1'b1, "lane 7 lost");
    stream.move_lane(7, 110, 0);
    skew_of[7] = 110;
    set_fault(7, 0);
    wait_aligned(3000, "lane 7 back within the window");
    wait_core(4 * BLOCK_WORDS);
    check_statistics("lane 7 back within the window");
    check_steady_status("lane 7 back within the window");
    check_lane_info(0, "lane 7 back within the window");
  endtask

  // bad tokens and false sync words never move a boundary; a lost frame token is filled by elimination
  task automatic test_tokens();
    int plan;
    int first_block;
    int rises;
    logic [23:0] perm;
    stream.frame_length = 2;
    random_lanes(0, 1, MAX_SKEW);
    // lane 6 leads by more than a block, so that its first lost token is missed before the frame
    // decision of the block before it
    skew_of[6] = 90 + skew_of[6] % 36;
    random_lags();
    gap_percent = 10;
    start_run();
    wait_aligned(3000, "tokens acquisition");
    check_statistics("tokens acquisition");
    latency_state = STATE_ALIGNED;
    plan = plan_block(3);
    plan = plan + (plan % 2);

    mark(3, plan + 1, MARKER_BAD_CRC);
    mark(4, plan + 3, MARKER_BAD_COMPLEMENT);
    mark(5, plan + 5, MARKER_BAD_TYPE);
    mark(0, plan + 11, MARKER_BAD_CRC);
    for (int block = plan + 13; block <= plan + 15; block++) begin
      mark(6, block, MARKER_BAD_CRC);
    end
    // an odd logical lane for lane 6 in the frame whose claim is held over that miss
    perm = stream.frame_perm(plan + 12);
    if (perm[18] == 1'b0) begin
      stream.set_perm(plan + 12, swapped(perm, 6, stream.carrier(int'(perm[18 +: 3]) + 1, plan + 12)));
    end
    stream.add_false_sync(1, plan + 3, 200, 1);
    stream.add_false_sync(2, plan + 5, 300, 0);
    expected_desc_drop[2]++;
    stream.add_false_sync(7, plan + 9, 100, 1);

    // lanes 0 and 1 swap while the latest lane's frame token fails, then 1 and 2 while lane 2's fails
    perm = stream.frame_perm(plan + 2);
    stream.set_perm(plan + 4, swapped(perm, 0, 1));
    mark(0, plan + 4, MARKER_BAD_CRC);
    perm = stream.frame_perm(plan + 4);
    stream.set_perm(plan + 6, swapped(perm, 1, 2));
    mark(2, plan + 6, MARKER_BAD_CRC);

    // two frame tokens lost: the order stays unknown for that frame
    perm = stream.frame_perm(plan + 8);
    stream.set_perm(plan + 10, swapped(perm, 3, 4));
    mark(3, plan + 10, MARKER_BAD_CRC);
    mark(4, plan + 10, MARKER_BAD_COMPLEMENT);
    exempt_frame[plan + 10] = 1;

    rises = aligned_rises;
    expect_all_visible(1);
    wait_block_out(plan + 17);
    expect_all_visible(0);
    for (int block = plan; block <= plan + 17; block++) begin
      if (!block_aligned_state.exists(block)) begin
        fail($sformatf("block %0d never started at the output", block));
      end else if (block_aligned_state[block] != (block != plan + 10 && block != plan + 11)) begin
        fail($sformatf("block %0d started with fec_aligned %0d", block, block_aligned_state[block]));
      end
    end
    if (aligned_rises != rises + 1) begin
      fail($sformatf("fec_aligned rose %0d times around the unknown order, expected once", aligned_rises - rises));
    end
    check_statistics("tokens");
    check_steady_status("tokens");

    // elimination with lane 0 latest, then with lane 6 latest
    elimination_frames(0, 3, 6, "elimination, lane 0 latest");
    random_lanes(6, 1, MAX_SKEW);
    skew_of[5] = 110;
    restart_traffic(RESET_EDGES, 0, 0);
    wait_aligned(3000, "tokens, lane 6 latest");
    check_statistics("tokens, lane 6 latest");
    elimination_frames(6, 0, 6, "elimination, lane 6 latest");

    // Lane 5, far ahead, returns at a new offset just before a frame start. The
    // first words of that block are shifted before its first token sets the offset.
    set_fault(5, 1);
    wait_core(3 * BLOCK_WORDS);
    first_block = newest_block[5] + 2;
    first_block = first_block + (first_block % 2);
    wait_marker(5, first_block - 1);
    wait_core(2);
    stream.move_lane(5, 0, 2);
    set_fault(5, 0);
    wait_aligned(3000, "lane 5 readmitted at a new offset");
    wait_core(4 * BLOCK_WORDS);
    check_statistics("lane 5 readmitted at a new offset");
    check_steady_status("lane 5 readmitted at a new offset");

    first_token_lock(6);
  endtask

  // With lock_count 1 a readmitted lane locks at its first token. Beside the latest lane that token
  // reaches the tracker on the edge that takes the decision for its block, and a few words ahead
  // just before it. Either way the lane sits that decision out and joins at the next.
  task automatic first_token_lock(input int latest_lane);
    int partners[$];
    int lane;
    int words_ahead[4];
    int hits;
    bit on_edge;
    words_ahead = '{0, 0, 2, 4};
    for (int other = 0; other < LANES; other++) begin
      if (other != latest_lane && lag[other] == lag[latest_lane]) begin
        partners.push_back(other);
      end
    end
    // no lane shares the latest lane's lag, so its tokens may fall one edge apart
    if (partners.size() == 0) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != latest_lane) begin
          partners.push_back(other);
        end
      end
    end
    lane = partners[random.range(0, partners.size() - 1)];

    bus_write(ADDR_LOCK_CFG, 32'h0000_0041);
    bus_transfer("lock 1");
    hits = 0;
    for (int round = 0; round < 4; round++) begin
      readmit_beside(lane, latest_lane, words_ahead[round], (stream.offset_of(lane) + random.range(1, 7)) % 8, on_edge);
      hits += on_edge;
    end
    $display("tokens: lock_count=1 restart on decision edge hit %0d times", hits);
    bus_write(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT);
    bus_transfer("lock defaults");
    check_statistics("lock 1");
    check_steady_status("lock 1");
    check_lane_info(0, "lock 1");
  endtask

  // a lane taken out and readmitted at a new offset beside the latest lane, its first token at a
  // frame start whose words it shifted at the old offset
  task automatic readmit_beside(input int lane, input int latest_lane, input int ahead, input int offset, output bit on_edge);
    int first_block;
    int slot;
    string what;
    set_fault(lane, 1);
    wait_core(2 * ABSENT_GRACE);
    stream.place_beside(lane, latest_lane, ahead, offset);
    skew_of[lane] = ahead;
    offset_of[lane] = offset;
    first_block = newest_block[latest_lane] + 2;
    while (!stream.frame_start(first_block)) begin
      first_block++;
    end
    wait_marker(latest_lane, first_block - 1);
    wait_core(2);
    rejoin_lane = lane;
    rejoin_block = first_block;
    rejoin_from = cycle;
    set_fault(lane, 0);
    wait_block_out(first_block + 2);
    rejoin_lane = -1;

    what = $sformatf("lane %0d readmitted %0d words ahead of lane %0d at offset %0d", lane, ahead, latest_lane, offset);
    slot = first_block % ARRIVALS;
    on_edge = arrival_block[lane][slot] == first_block && arrival_block[latest_lane][slot] == first_block
              && arrival_edge[lane][slot] == arrival_edge[latest_lane][slot];
    if (!block_aligned_state.exists(first_block) || block_aligned_state[first_block]) begin
      fail($sformatf("%s: block %0d of its first token started aligned or not at all", what, first_block));
    end
    if (!block_aligned_state.exists(first_block + 2) || !block_aligned_state[first_block + 2]) begin
      fail($sformatf("%s: frame %0d after its first token did not start aligned", what, first_block + 2));
    end
  endtask

  // lost frame tokens where the order changes and where it stays
  task automatic elimination_frames(input int latest_lane, input int other_lane, input int missing_lane, input string what);
    int plan;
    int rises;
    logic [23:0] perm;
    plan = plan_block(3);
    plan = plan + (plan % 2);

    // a lane's frame token lost where its logical lane changes
    perm = stream.frame_perm(plan);
    stream.set_perm(plan + 2, swapped(perm, other_lane, (other_lane + 3) % LANES));
    mark(other_lane, plan + 2, MARKER_BAD_CRC);

    // three markers lost around a frame start that moves the lane
    perm = stream.frame_perm(plan + 4);
    stream.set_perm(plan + 6, swapped(perm, missing_lane, (missing_lane + 5) % LANES));
    for (int block = plan + 5; block <= plan + 7; block++) begin
      mark(missing_lane, block, MARKER_NO_SYNC);
    end

    // the latest lane's frame token lost where its logical lane changes
    perm = stream.frame_perm(plan + 8);
    stream.set_perm(plan + 10, swapped(perm, latest_lane, other_lane));
    mark(latest_lane, plan + 10, MARKER_BAD_CRC);

    // frame tokens lost where the order stays
    stream.set_perm(plan + 14, stream.frame_perm(plan + 12));
    mark(latest_lane, plan + 14, MARKER_BAD_CRC);
    stream.set_perm(plan + 18, stream.frame_perm(plan + 16));
    mark(other_lane, plan + 18, MARKER_BAD_CRC);

    rises = aligned_rises;
    expect_steady = 1;
    expect_all_visible(1);
    wait_block_out(plan + 19);
    expect_steady = 0;
    expect_all_visible(0);
    for (int block = plan; block <= plan + 19; block++) begin
      if (!block_aligned_state.exists(block)) begin
        fail($sformatf("%s: block %0d never started at the output", what, block));
      end else if (!block_aligned_state[block]) begin
        fail($sformatf("%s: block %0d started with fec_aligned low", what, block));
      end
    end
    if (aligned_rises != rises) begin
      fail($sformatf("%s: fec_aligned rose %0d times, expected it to stay high", what, aligned_rises - rises));
    end
    check_statistics(what);
    check_steady_status(what);
  endtask

  // the block's latest lane is lost and regained
  task automatic test_latest_lane();
    int block;
    int missing_before;
    int skipped_before[LANES];
    int rises;
    stream.frame_length = 2;
    random_lanes(7, 81, MAX_SKEW);
    skew_of[6] = 80;
    random_lags();
    start_run();
    wait_aligned(3000, "latest lane acquisition");
    check_statistics("latest lane acquisition");
    latency_state = STATE_ALIGNED;
    wait_core(2 * BLOCK_WORDS);

    block = newest_block[7] + 1;
    block = block + (block % 2);
    wait_marker(7, block);
    wait_core(8);
    missing_before = missing_slots;
    skipped_before = skipped_words;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_visible[lane] = lane != 7;
    end
    set_fault(7, 1);
    latency_state = STATE_ABSENT;
    wait_core(15);
    for (int step = 0; step < 6 * BLOCK_WORDS; step++) begin
      if (fec_aligned === 1'b1) begin
        fail("fec_aligned high while lane 7 is absent");
        break;
      end
      @(negedge clk_core);
    end
    for (int lane = 0; lane < 7; lane++) begin
      if (skipped_words[lane] - skipped_before[lane] != 80) begin
        fail($sformatf("lane %0d skipped %0d words when the latest lane was lost, expected 80", lane, skipped_words[lane] - skipped_before[lane]));
      end
    end
    rises = aligned_rises;
    set_fault(7, 0);
    latency_state = STATE_READMITTED;
    wait_aligned(4000, "lane 7 regained");
    wait_core(2 * BLOCK_WORDS);
    expect_all_visible(0);
    if (missing_slots - missing_before != 80) begin
      fail($sformatf("%0d slots without fec_valid when the latest lane came back, expected 80 repeated words", missing_slots - missing_before));
    end
    if (aligned_rises != rises + 1) begin
      fail($sformatf("fec_aligned rose %0d times after the latest lane came back", aligned_rises - rises));
    end
    check_statistics("latest lane");
    check_steady_status("latest lane");
    check_lane_info(0, "latest lane");
  endtask

  // pilots: phases inside the marker, lock and phase through the bus, errors when corrupted
  task automatic test_pilots();
    int block;
    int pilot_places[LANES];
    int offsets[LANES];
    pilot_places = '{0, 1, 2, 3, 3, 4, 63, 31};
    offsets = '{5, 6, 7, 7, 0, 7, 1, 3};
    stream.frame_length = 3;
    stream.frame_random = 1;
    random_lanes(random.range(0, 7), 0, MAX_SKEW);
    for (int lane = 0; lane < LANES; lane++) begin
      stream.pilot_position[lane] = pilot_places[lane];
      offset_of[lane] = offsets[lane];
    end
    random_lags();
    gap_percent = 5;
    start_run();
    wait_aligned(3000, "pilots acquisition");
    expect_steady = 1;
    wait_core(3 * BLOCK_WORDS);
    check_statistics("pilots acquisition");
    check_steady_status("pilots acquisition");
    check_lane_info(0, "pilots acquisition");
    wait_core(4 * BLOCK_WORDS);
    check_statistics("clean pilots");

    // one pilot of each block replaced on lanes 2 and 5
    block = plan_block(2);
    for (int step = 0; step < 5; step++) begin
      stream.pilot_fault[fau_stream::fault_key(2, block + step)] = 3;
      stream.pilot_fault[fau_stream::fault_key(5, block + step)] = 3;
    end
    expected_pilot_error[2] = 5;
    expected_pilot_error[5] = 5;
    wait_block_out(block + 5);
    check_statistics("corrupted pilots");
    check_steady_status("corrupted pilots");

    // thresholds above any score and at the steady score of 128
    bus_write(ADDR_PILOT_CFG, 32'h00C8_5A5A);
    bus_transfer("pilot threshold 200");
    bus_snapshot("pilot threshold 200");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'h0, "pilot threshold 200");
    bus_write(ADDR_PILOT_CFG, 32'h0081_5A5A);
    bus_transfer("pilot threshold 129");
    bus_snapshot("pilot threshold 129");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'h0, "pilot threshold 129");
    bus_write(ADDR_PILOT_CFG, 32'h0080_5A5A);
    bus_transfer("pilot threshold 128");
    bus_snapshot("pilot threshold 128");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'hFF, "pilot threshold 128");
    bus_write(ADDR_PILOT_CFG, PILOT_CFG_DEFAULT);
    bus_transfer("pilot threshold 96");
    bus_snapshot("pilot threshold 96");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'hFF, "pilot threshold 96");

    // a new pilot symbol, first in the streams and then in the configuration
    stream.switch_pilot_value(16'h3C3C, plan_block(1));
    wait_core(BLOCK_WORDS);
    bus_write(ADDR_PILOT_CFG, 32'h0060_3C3C);
    bus_transfer("pilot symbol 3C3C");
    wait_core(5 * BLOCK_WORDS);
    bus_snapshot("pilot symbol 3C3C");
    for (int lane = 0; lane < LANES; lane++) begin
      expected_pilot_error[lane] = 0;
    end
    wait_core(3 * BLOCK_WORDS);
    check_statistics("pilot symbol 3C3C");
    check_steady_status("pilot symbol 3C3C");
    check_lane_info(0, "pilot symbol 3C3C");

    // no pilots on lane 4
    stream.stop_pilots(4, plan_block(1));
    wait_core(6 * BLOCK_WORDS);
    bus_snapshot("no pilots on lane 4");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'hEF, "no pilots on lane 4");
    expect_steady = 0;

    // The pilot value also in the symbol before lane 5's pilots, up to a block whose marker period
    // loses a pilot, and in the symbol after lane 2's pilots, through a flush. Lane 5 keeps its
    // phase, because a symbol of the marker never moves it, and lane 2 locks on one of the two.
    block = plan_block(1);
    stream.add_twin_pilot(5, stream.pilot_position[5] - 1, block, block + 5);
    stream.pilot_fault[fau_stream::fault_key(5, block + 5)] = 0;
    stream.add_twin_pilot(2, stream.pilot_position[2] + 1, block, 32'h7FFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      expected_pilot_error[lane] = lane == 5 ? 1 : 0;
    end
    wait_marker(2, block + 1);
    set_fault(2, 1);
    wait_core(40);
    set_fault(2, 0);
    wait_aligned(3000, "lane 2 readmitted with two pilot phases");
    wait_block_out(block + 5);
    check_statistics("two pilot phases");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'hEF, "two pilot phases");

    // The pilot value also at symbols 0 and 6 of lane 3's pilot word, the first left out in every
    // marker period. Both pass the lost pilot at once, at 123 and 126, so with the threshold at 127
    // the lane unlocks, and the loss of the second a block later is no pilot error.
    bus_write(ADDR_PILOT_CFG, 32'h007F_3C3C);
    bus_transfer("pilot threshold 127");
    block = plan_block(1);
    stream.add_twin_pilot(3, stream.pilot_position[3] - 2, block, block + 3);
    stream.add_twin_pilot(3, stream.pilot_position[3] + 4, block, block + 3);
    stream.pilot_fault[fau_stream::fault_key(3, block + 2)] = 7;
    expected_pilot_error[3] = 1;
    wait_block_out(block + 3);
    check_statistics("three pilot values in one word");
    bus_write(ADDR_PILOT_CFG, 32'h0060_3C3C);
    bus_transfer("pilot threshold 96");

    // every correlator phase, one row at a time, each lane on its own symbol of the row
    for (int row = 0; row < PILOT_PERIOD / 8; row++) begin
      string what;
      what = $sformatf("pilots on row %0d", row);
      random_lanes(random.range(0, 7), 0, MAX_SKEW);
      pilot_row = row;
      pilot_rotation = random.range(0, 7);
      restart_traffic(RESET_EDGES, 0, 0);
      wait_aligned(3000, what);
      wait_core(2 * BLOCK_WORDS);
      check_statistics(what);
      check_steady_status(what);
      check_lane_info(0, what);
    end
    pilot_row = -1;
  endtask

  // after hresetn the slave takes its first address phase at the third rising hclk edge, and the two
  // before it are ignored with OKAY; called at the falling edge that releases hresetn
  task automatic bus_first_accesses(input bit write, input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    u_ahb.access(write, address, value ^ 32'h0000_0011, 3'b010, data, error, waits);
    if (error || waits != 0) begin
      fail($sformatf("%s: address phase at the first edge after hresetn: error %0d, %0d wait states", what, error, waits));
    end
    u_ahb.access(write, address, value, 3'b010, data, error, waits);
    if (error) begin
      fail($sformatf("%s: access at the third edge after hresetn got ERROR", what));
    end
    if (!write && data !== value) begin
      fail($sformatf("%s: read at the third edge after hresetn gave %h, expected %h", what, data, value));
    end
  endtask

  // each reset alone and together at its minimum length, during transfers between clocks
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    int waits;
    bit seen_reset;
    logic [31:0] setting;
    stream.frame_length = 3;
    stream.frame_random = 1;
    random_lanes(random.range(0, 7), 0, MAX_SKEW);
    random_lags();

    // both resets at their minimum lengths from the simulator's start state
    fork
      begin
        repeat (CORE_RESET_MINIMUM) @(negedge clk_core);
        rst_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_MINIMUM) @(negedge hclk);
        hresetn = 1'b1;
        bus_first_accesses(1'b0, ADDR_ID, ID_VALUE, "power-up");
      end
    join
    place_new_lanes();
    repeat (QUIET_CYCLES) @(negedge clk_core);
    traffic_on = 1;
    wait_aligned(3000, "resets power-up");
    check_statistics("resets power-up");
    check_steady_status("resets power-up");
    bus_expect(ADDR_LOCK_CFG, 32'hFFFF_FFFF, LOCK_CFG_DEFAULT, "resets power-up");
    bus_expect(ADDR_PILOT_CFG, 32'hFFFF_FFFF, PILOT_CFG_DEFAULT, "resets power-up");
    bus_expect(ADDR_LANE_ENABLE, 32'hFFFF_FFFF, LANE_ENABLE_DEFAULT, "resets power-up");

    // a long core reset: the bus refuses what needs the core and serves the rest
    fork
      pulse_core_reset(120);
      begin
        int polls;
        wait (rst_n === 1'b0);
        polls = 0;
        do begin
          bus_access(1'b0, ADDR_CTRL, 32'h0, 3'b010, data, error, waits);
          polls++;
        end while (data[CTRL_CORE_RESET_BIT] !== 1'b1 && polls < 20);
        if (data[CTRL_CORE_RESET_BIT] !== 1'b1 || polls > 3) begin
          fail($sformatf("CTRL reported the core reset only at read %0d", polls));
        end
        bus_expect_error(1'b0, ADDR_STATUS, 3'b010, "core in reset");
        bus_expect_error(1'b0, ADDR_PILOT_STATUS, 3'b010, "core in reset");
        bus_expect_error(1'b0, ADDR_LOCK_LOSS, 3'b010, "core in reset");
        bus_expect_error(1'b0, ADDR_LANE_INFO, 3'b010, "core in reset");
        bus_expect_error(1'b1, ADDR_CTRL, 3'b010, "core in reset");
        bus_write(ADDR_CTRL, 32'h0);
        bus_write(ADDR_LANE_ENABLE, 32'h0000_00BF);
        bus_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID with the core in reset");
        bus_expect(ADDR_LANE_ENABLE, 32'hFFFF_FFFF, 32'h0000_00BF, "LANE_ENABLE with the core in reset");
        if (rst_n !== 1'b0) begin
          fail("bench: the long core reset ended before its bus checks");
        end
      end
    join
    block_lane(6, 0);
    wait_ctrl_idle("after long core reset");
    bus_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS before the first snapshot after a core reset");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'h0, "PILOT_STATUS before the first snapshot after a core reset");
    bus_expect(ADDR_LANE_INFO + 12'h1C, 32'hFFFF_FFFF, 32'h0, "LANE_INFO_7 before the first snapshot after a core reset");
    wait_core(80);
    bus_snapshot("lane enable written during the core reset");
    bus_expect(ADDR_STATUS, 32'h0000_00FF, 32'h0000_00BF, "lane enable written during the core reset");
    apply_lane_enable(8'hFF, "lanes enabled after long core reset");
    wait_aligned(4000, "after long core reset");
    check_statistics("after long core reset");

    // core reset alone at its minimum length in traffic; the bus side restores the shadows after it
    bus_write(ADDR_PILOT_CFG, 32'h00C8_5A5A);
    bus_transfer("threshold before core reset");
    seen_reset = 0;
    fork
      pulse_core_reset(CORE_RESET_MINIMUM);
      begin
        wait (rst_n === 1'b0);
        @(negedge hclk);
        u_ahb.access(1'b0, ADDR_CTRL, 32'h0, 3'b010, data, error, waits);
        if (error) begin
          fail("CTRL read got ERROR during the core reset");
        end
        if (data[CTRL_CORE_RESET_BIT] === 1'b1) begin
          seen_reset = 1;
        end
        u_ahb.access(1'b0, ADDR_STATUS, 32'h0, 3'b010, data, error, waits);
        if (seen_reset && !error && rst_n === 1'b0) begin
          fail("STATUS read accepted while the core was in reset");
        end
        wait (rst_n === 1'b1);
        // first cycle after the core reset ends
        bus_access_now(1'b0, ADDR_CTRL, 32'h0, data, error, waits);
        if (error) begin
          fail("CTRL read got ERROR in the first cycle after the core reset");
        end
        if (data[CTRL_CORE_RESET_BIT] === 1'b1) begin
          seen_reset = 1;
        end
        u_ahb.access(1'b1, ADDR_CTRL, CTRL_SNAPSHOT, 3'b010, data, error, waits);
        if (!error) begin
          fail("SNAPSHOT accepted in the first cycle after a core reset, before the core left reset");
        end
      end
    join
    if (!seen_reset) begin
      fail("CTRL never reported a minimum-length core reset");
    end
    wait_ctrl_idle("after core reset");
    wait_aligned(4000, "after core reset");
    check_statistics("after core reset");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'h0, "threshold 200 back in force after core reset");
    check_status(8'hFF, 8'hFF, 8'hFF, 1'b1, 1'b1, "after core reset");

    // bus reset alone: the core keeps its shadows, then a write in the first cycle the slave takes
    expect_steady = 1;
    pulse_bus_reset(BUS_RESET_MINIMUM);
    bus_first_accesses(1'b1, ADDR_LANE_ENABLE, 32'h0000_00EF, "bus reset");
    bus_expect(ADDR_LANE_ENABLE, 32'hFFFF_FFFF, 32'h0000_00EF, "write in the first cycle after the bus reset");
    bus_expect(ADDR_PILOT_CFG, 32'hFFFF_FFFF, PILOT_CFG_DEFAULT, "after bus reset");
    bus_snapshot("after bus reset");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'h0, "shadows kept through the bus reset");
    check_status(8'hFF, 8'hFF, 8'hFF, 1'b1, 1'b1, "after bus reset");
    expect_steady = 0;
    apply_lane_enable(8'hEF, "first write after bus reset");
    wait_core(40);
    bus_snapshot("lane 4 disabled after bus reset");
    bus_expect(ADDR_STATUS, 32'h0100_00FF, 32'h0000_00EF, "lane 4 disabled after bus reset");
    bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, 32'hEF, "threshold 96 after bus reset");
    apply_lane_enable(8'hFF, "lane 4 enabled");
    wait_aligned(4000, "lane 4 enabled");
    check_statistics("bus reset");

    // both together in traffic
    fork
      pulse_core_reset(CORE_RESET_MINIMUM);
      begin
        pulse_bus_reset(BUS_RESET_MINIMUM);
        bus_first_accesses(1'b0, ADDR_ID, ID_VALUE, "both resets");
      end
    join
    wait_ctrl_idle("after both resets");
    wait_aligned(4000, "after both resets");
    check_statistics("after both resets");
    check_steady_status("after both resets");

    // bus reset in each cycle of a transfer; software repeats the transfer after it
    expect_steady = 1;
    for (int offset = 0; offset < 20; offset++) begin
      setting = offset % 2 == 1 ? 32'h00C8_5A5A : PILOT_CFG_DEFAULT;
      bus_write(ADDR_PILOT_CFG, setting);
      @(negedge hclk);
      u_ahb.access(1'b1, ADDR_CTRL, CTRL_TRANSFER, 3'b010, data, error, waits);
      repeat (offset) @(negedge hclk);
      pulse_bus_reset(BUS_RESET_MINIMUM);
      bus_first_accesses(1'b1, ADDR_PILOT_CFG, setting, $sformatf("bus reset %0d cycles into a transfer", offset));
      bus_transfer($sformatf("transfer after bus reset at %0d", offset));
      bus_snapshot($sformatf("snapshot after bus reset at %0d", offset));
      bus_expect(ADDR_PILOT_STATUS, 32'hFFFF_FFFF, offset % 2 == 1 ? 32'h0 : 32'hFF,
                 $sformatf("threshold after bus reset %0d cycles into a transfer", offset));
    end
    bus_write(ADDR_PILOT_CFG, PILOT_CFG_DEFAULT);
    bus_transfer("threshold restored");

    // bus reset in each cycle of a snapshot: it is made or not, and nothing hangs
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge hclk);
      u_ahb.access(1'b1, ADDR_CTRL, CTRL_SNAPSHOT, 3'b010, data, error, waits);
      repeat (offset) @(negedge hclk);
      pulse_bus_reset(BUS_RESET_MINIMUM);
      bus_first_accesses(1'b0, ADDR_ID, ID_VALUE, $sformatf("bus reset %0d cycles into a snapshot", offset));
      wait_ctrl_idle($sformatf("bus reset %0d cycles into a snapshot", offset));
      bus_snapshot($sformatf("snapshot after bus reset at %0d", offset));
      check_status(8'hFF, 8'hFF, 8'hFF, 1'b1, 1'b1, $sformatf("snapshot after bus reset at %0d", offset));
    end
    expect_steady = 0;

    // core reset in each cycle of a transfer; the bus side repeats the transfer after it
    for (int offset = 0; offset < 48; offset++) begin
      setting = offset % 2 == 1 ? 32'h0000_007F : 32'h0000_00FF;
      bus_write(ADDR_LANE_ENABLE, setting);
      @(negedge hclk);
      u_ahb.access(1'b1, ADDR_CTRL, CTRL_TRANSFER, 3'b010, data, error, waits);
      repeat (offset) @(negedge clk_core);
      pulse_core_reset(CORE_RESET_MINIMUM);
      wait_ctrl_idle($sformatf("core reset %0d cycles into a transfer", offset));
      wait_core(80);
      bus_snapshot($sformatf("core reset %0d cycles into a transfer", offset));
      bus_expect(ADDR_STATUS, 32'h0000_00FF, setting, $sformatf("lanes present after core reset %0d cycles into a transfer", offset));
    end
    bus_write(ADDR_LANE_ENABLE, LANE_ENABLE_DEFAULT);
    bus_transfer("lanes enabled");
    wait_aligned(4000, "after the transfer sweeps");
    bus_snapshot("after the transfer sweeps");
    for (int lane = 0; lane < LANES; lane++) begin
      expected_lock_loss[lane] = 0;
    end
    wait_core(3 * BLOCK_WORDS);
    check_statistics("resets end");
    check_steady_status("resets end");
  endtask

  // register map, responses, wait states, snapshot and clear, lane enable
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values[4];
    bit error;
    int waits;
    int block;
    logic [11:0] unmapped[8];
    logic [11:0] read_only[9];
    unmapped = '{12'h01C, 12'h040, 12'h0FC, 12'h180, 12'h200, 12'h7F0, 12'h800, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_PILOT_STATUS, ADDR_LANE_INFO, ADDR_LANE_INFO + 12'h1C, ADDR_LOCK_LOSS,
                  ADDR_DESC_DROP + 12'h30, ADDR_EF_OVERFLOW + 12'h50, ADDR_PILOT_ERROR + 12'h70};
    stream.frame_length = 2;
    stream.perm_static = 1;
    stream.static_perm = fau_stream::shuffle(seed * 7 + 3);
    random_lanes(random.range(0, 7), 0, MAX_SKEW);
    random_lags();
    start_run();

    // reset values
    bus_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    bus_expect(ADDR_LOCK_CFG, 32'hFFFF_FFFF, LOCK_CFG_DEFAULT, "LOCK_CFG reset value");
    bus_expect(ADDR_PILOT_CFG, 32'hFFFF_FFFF, PILOT_CFG_DEFAULT, "PILOT_CFG reset value");
    bus_expect(ADDR_LANE_ENABLE, 32'hFFFF_FFFF, LANE_ENABLE_DEFAULT, "LANE_ENABLE reset value");
    wait_aligned(3000, "registers acquisition");
    bus_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL idle");
    check_statistics("registers acquisition");
    check_steady_status("registers acquisition");
    check_lane_info(1, "registers acquisition");

    // read-write registers hold what is written
    bus_write(ADDR_LOCK_CFG, 32'hFFFF_FF93);
    bus_expect(ADDR_LOCK_CFG, 32'hFFFF_FFFF, 32'h93, "LOCK_CFG written, unused bits 0");
    bus_write(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT);
    bus_write(ADDR_PILOT_CFG, 32'hFF61_A5C3);
    bus_expect(ADDR_PILOT_CFG, 32'hFFFF_FFFF, 32'h0061_A5C3, "PILOT_CFG written, unused bits 0");
    bus_write(ADDR_PILOT_CFG, PILOT_CFG_DEFAULT);
    bus_write(ADDR_LANE_ENABLE, 32'hFFFF_FF7F);
    bus_expect(ADDR_LANE_ENABLE, 32'hFFFF_FFFF, 32'h7F, "LANE_ENABLE written, unused bits 0");
    wait_core(60);
    bus_snapshot("LANE_ENABLE before transfer");
    check_status(8'hFF, 8'hFF, 8'hFF, 1'b1, 1'b1, "LANE_ENABLE before transfer");

    // lane enable through a transfer
    apply_lane_enable(8'h7F, "lane 7 disabled");
    wait_core(60);
    bus_snapshot("lane 7 disabled");
    bus_expect(ADDR_STATUS, 32'h0100_FFFF, 32'h0000_7F7F, "lane 7 disabled");
    apply_lane_enable(8'hFF, "lane 7 enabled");
    wait_aligned(3000, "lane 7 enabled");
    check_statistics("lane enable");

    // error responses
    for (int index = 0; index < 8; index++) begin
      bus_expect_error(1'b0, unmapped[index], 3'b010, "unmapped");
      bus_expect_error(1'b1, unmapped[index], 3'b010, "unmapped");
    end
    for (int index = 0; index < 9; index++) begin
      bus_expect_error(1'b1, read_only[index], 3'b010, "read-only");
    end
    bus_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    bus_expect_error(1'b0, ADDR_ID, 3'b000, "byte size");
    bus_expect_error(1'b0, ADDR_STATUS, 3'b001, "halfword size");
    bus_expect_error(1'b1, ADDR_LOCK_CFG, 3'b000, "byte size");
    bus_expect_error(1'b1, ADDR_LANE_ENABLE, 3'b001, "halfword size");
    bus_expect_error(1'b1, ADDR_CTRL, 3'b000, "byte size");
    bus_expect_error(1'b0, ADDR_LOCK_CFG + 12'h1, 3'b010, "unaligned");
    bus_expect_error(1'b1, ADDR_LANE_ENABLE + 12'h2, 3'b010, "unaligned");
    bus_expect_error(1'b0, ADDR_ID + 12'h3, 3'b010, "unaligned");
    bus_expect(ADDR_LOCK_CFG, LOCK_CFG_MASK, LOCK_CFG_DEFAULT, "LOCK_CFG after refused writes");
    bus_expect(ADDR_LANE_ENABLE, LANE_ENABLE_MASK, LANE_ENABLE_DEFAULT, "LANE_ENABLE after refused writes");

    // a configuration write during a transfer waits, and the transfer keeps the earlier set
    bus_pair(1'b1, ADDR_CTRL, CTRL_TRANSFER, 1'b1, ADDR_LANE_ENABLE, 32'h0000_00FE, "transfer");
    if (u_ahb.result_error[1] || u_ahb.result_waits[1] == 0) begin
      fail($sformatf("configuration write during a transfer: error %0d, %0d wait states", u_ahb.result_error[1], u_ahb.result_waits[1]));
    end
    wait_ctrl_idle("transfer with a write behind it");
    bus_expect(ADDR_LANE_ENABLE, LANE_ENABLE_MASK, 32'hFE, "write behind a transfer");
    wait_core(60);
    bus_snapshot("write behind a transfer");
    check_status(8'hFF, 8'hFF, 8'hFF, 1'b1, 1'b1, "transfer took the earlier set");
    bus_write(ADDR_LANE_ENABLE, LANE_ENABLE_DEFAULT);

    // transfer behind transfer, snapshot behind snapshot, status read behind snapshot
    bus_pair(1'b1, ADDR_CTRL, CTRL_TRANSFER, 1'b1, ADDR_CTRL, CTRL_TRANSFER, "transfer behind a transfer");
    if (u_ahb.result_error[1] || u_ahb.result_waits[1] <= CTRL_WRITE_WAITS) begin
      fail($sformatf("transfer behind a transfer: error %0d, %0d wait states", u_ahb.result_error[1], u_ahb.result_waits[1]));
    end
    wait_ctrl_idle("transfer behind a transfer");
    @(negedge hclk);
    u_ahb.clear_queue();
    u_ahb.queue_access(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    u_ahb.queue_access(1'b1, ADDR_CTRL, CTRL_SNAPSHOT);
    u_ahb.queue_access(1'b0, ADDR_STATUS, 32'h0);
    u_ahb.run_queue(0);
    if (u_ahb.result_error[0]) begin
      fail("snapshot behind a snapshot: the first SNAPSHOT got ERROR");
    end
    if (u_ahb.result_error[1] || u_ahb.result_waits[1] <= CTRL_WRITE_WAITS) begin
      fail($sformatf("snapshot behind a snapshot: error %0d, %0d wait states", u_ahb.result_error[1], u_ahb.result_waits[1]));
    end
    data = u_ahb.result_data[2];
    if (u_ahb.result_error[2] || u_ahb.result_waits[2] == 0 || data[25:0] !== 26'h3FF_FFFF) begin
      fail($sformatf("STATUS behind a snapshot: error %0d, %0d wait states, %h", u_ahb.result_error[2], u_ahb.result_waits[2], data));
    end
    wait_ctrl_idle("snapshots");

    // the two handshakes are independent, and both commands may be written together; a CTRL write
    // takes its one wait state and no more
    bus_pair(1'b1, ADDR_CTRL, CTRL_TRANSFER, 1'b1, ADDR_CTRL, CTRL_SNAPSHOT, "snapshot during a transfer");
    if (u_ahb.result_error[1] || u_ahb.result_waits[1] != CTRL_WRITE_WAITS) begin
      fail($sformatf("snapshot during a transfer: error %0d, %0d wait states", u_ahb.result_error[1], u_ahb.result_waits[1]));
    end
    wait_ctrl_idle("snapshot during a transfer");
    bus_write(ADDR_CTRL, CTRL_TRANSFER | CTRL_SNAPSHOT);
    bus_read(ADDR_CTRL, data);
    if (data[1:0] == 2'b00) begin
      fail("CTRL shows neither handshake busy right after both were started");
    end
    wait_ctrl_idle("transfer and snapshot together");
    check_status(8'hFF, 8'hFF, 8'hFF, 1'b1, 1'b1, "transfer and snapshot together");

    // snapshot and clear, the snapshot written with a transfer behind a running one, which it
    // waits for before it is made, once
    check_statistics("before drops");
    block = plan_block(3);
    mark(1, block + 1, MARKER_BAD_CRC);
    mark(1, block + 3, MARKER_BAD_TYPE);
    wait_block_out(block + 3);
    bus_pair(1'b1, ADDR_CTRL, CTRL_TRANSFER, 1'b1, ADDR_CTRL, CTRL_TRANSFER | CTRL_SNAPSHOT, "both commands behind a transfer");
    if (u_ahb.result_error[1] || u_ahb.result_waits[1] <= CTRL_WRITE_WAITS) begin
      fail($sformatf("both commands behind a transfer: error %0d, %0d wait states", u_ahb.result_error[1], u_ahb.result_waits[1]));
    end
    wait_ctrl_idle("both commands behind a transfer");
    check_counters("two drops");
    check_statistics("cleared");

    // idle and busy transfers, and transfers not meant for us
    @(negedge hclk);
    u_ahb.transfer(1'b1, ADDR_LANE_ENABLE, 32'h0, 3'b010, 2'b00, 3'b000, 1'b1, 0, data, error, waits);
    if (error || waits != 0) begin
      fail("IDLE transfer did not end at once with OKAY");
    end
    u_ahb.transfer(1'b1, ADDR_LANE_ENABLE, 32'h0, 3'b010, 2'b01, 3'b000, 1'b1, 0, data, error, waits);
    if (error || waits != 0) begin
      fail("BUSY transfer did not end at once with OKAY");
    end
    u_ahb.transfer(1'b1, ADDR_LANE_ENABLE, 32'h0, 3'b010, 2'b10, 3'b000, 1'b0, 0, data, error, waits);
    if (error || waits != 0) begin
      fail("unselected transfer did not end at once with OKAY");
    end
    u_ahb.transfer(1'b1, 12'h01C, 32'h0, 3'b010, 2'b10, 3'b000, 1'b0, 0, data, error, waits);
    if (error) begin
      fail("unselected transfer to an unmapped address got ERROR");
    end
    bus_expect(ADDR_LANE_ENABLE, LANE_ENABLE_MASK, LANE_ENABLE_DEFAULT, "after idle, busy and unselected writes");

    // an incrementing burst, its beats back to back
    @(negedge hclk);
    u_ahb.clear_queue();
    u_ahb.queue_transfer(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b10, 3'b011, 1'b1);
    u_ahb.queue_transfer(1'b0, ADDR_LOCK_CFG, 32'h0, 3'b010, 2'b11, 3'b011, 1'b1);
    u_ahb.queue_transfer(1'b0, ADDR_PILOT_CFG, 32'h0, 3'b010, 2'b11, 3'b011, 1'b1);
    u_ahb.queue_transfer(1'b0, ADDR_LANE_ENABLE, 32'h0, 3'b010, 2'b11, 3'b011, 1'b1);
    u_ahb.run_queue(0);
    for (int beat = 0; beat < 4; beat++) begin
      values[beat] = u_ahb.result_data[beat];
      if (u_ahb.result_error[beat] || u_ahb.result_waits[beat] != 0) begin
        fail($sformatf("burst beat %0d: error %0d, %0d wait states", beat, u_ahb.result_error[beat], u_ahb.result_waits[beat]));
      end
    end
    if (values[0] !== ID_VALUE || (values[1] & LOCK_CFG_MASK) !== LOCK_CFG_DEFAULT || (values[2] & PILOT_CFG_MASK) !== PILOT_CFG_DEFAULT
        || (values[3] & LANE_ENABLE_MASK) !== LANE_ENABLE_DEFAULT) begin
      fail($sformatf("burst read gave %h %h %h %h", values[0], values[1], values[2], values[3]));
    end

    // another slave holds the bus while our address phase waits
    @(negedge hclk);
    u_ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b10, 3'b000, 1'b1, 3, data, error, waits);
    if (error || data !== ID_VALUE) begin
      fail($sformatf("read held by another slave: error %0d, %h", error, data));
    end
    @(negedge hclk);
    u_ahb.transfer(1'b0, 12'h01C, 32'h0, 3'b010, 2'b10, 3'b000, 1'b1, 2, data, error, waits);
    if (!error) begin
      fail("unmapped read held by another slave got OKAY");
    end

    bus_snapshot("registers end");
    check_lane_info(1, "registers end");
    check_steady_status("registers end");
    bus_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL at the end");
    check_shift_clock();
  endtask

  // Shift mode clocks every register from scan_clk, so the east outputs move only at its rising
  // edges. The mode changes while both clocks are low, which keeps the clock mux from a glitch.
  task automatic check_shift_clock();
    logic [1027:0] held;
    int moves;
    @(negedge scan_clk);
    @(negedge clk_core);
    scan_mode = 1'b1;
    moves = 0;
    repeat (24) begin
      @(posedge scan_clk);
      held = {fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned};
      #(scan_period_ns * 0.25);
      if ({fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned} !== held) begin
        moves++;
      end
      @(negedge scan_clk);
      held = {fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned};
      #(scan_period_ns * 0.25);
      if ({fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned} !== held) begin
        fail("shift mode: an fec output moved at a falling scan_clk edge");
      end
    end
    if (moves == 0) begin
      fail("shift mode: no fec output moved at a rising scan_clk edge");
    end
  endtask

  // lane faults, readmission, lane disable, lock loss by missing markers
  task automatic test_lanes();
    int block;
    logic [23:0] perm;
    logic [23:0] earlier;
    stream.frame_length = 3;
    stream.frame_random = 1;
    random_lanes(0, 1, MAX_SKEW);
    // lane 6 leads the latest lane by less than a block, so that three of its missing markers
    // pass before the frame decision of the third
    skew_of[6] = 1 + skew_of[6] % 60;
    random_lags();
    gap_percent = 10;
    start_run();
    wait_aligned(3000, "lanes acquisition");
    check_statistics("lanes acquisition");
    latency_state = STATE_ALIGNED;

    // one lane faulted and readmitted
    set_fault(1, 1);
    latency_state = STATE_ABSENT;
    wait_core(100);
    set_fault(1, 0);
    latency_state = STATE_READMITTED;
    wait_aligned(3000, "lane 1 readmitted");

    // two lanes faulted together, released apart
    set_fault(2, 1);
    set_fault(5, 1);
    wait_core(150);
    set_fault(2, 0);
    wait_core(100);
    set_fault(5, 0);
    wait_aligned(3000, "lanes 2 and 5 readmitted");
    // pilot lock needs 80 words after the flush, which alignment can beat
    wait_core(2 * BLOCK_WORDS);
    check_statistics("lane faults");
    check_steady_status("lane faults");

    // lane 4 disabled and enabled again
    apply_lane_enable(8'hEF, "lane 4 disabled");
    wait_core(3 * BLOCK_WORDS);
    if (fec_aligned === 1'b1) begin
      fail("fec_aligned high with lane 4 disabled");
    end
    bus_snapshot("lane 4 disabled");
    bus_expect(ADDR_STATUS, 32'h0100_FFFF, 32'h0000_EFEF, "lane 4 disabled");
    apply_lane_enable(8'hFF, "lane 4 enabled");
    wait_aligned(3000, "lane 4 enabled");

    // Four markers missing on lane 6: unlock, then lock again. A frame starts at the third, with a
    // new place for lane 6, which then takes the logical lane left over and no older claim.
    block = plan_block(2);
    while (!stream.frame_start(block + 2)) begin
      block++;
    end
    earlier = stream.frame_perm(block - 2);
    perm = stream.frame_perm(block + 2);
    if (perm[18 +: 3] == earlier[18 +: 3]) begin
      stream.set_perm(block + 2, swapped(perm, 6, 2));
    end
    for (int step = 0; step < 4; step++) begin
      mark(6, block + step, MARKER_NO_SYNC);
    end
    expected_lock_loss[6]++;
    wait_block_out(block + 3);
    if (!block_aligned_state.exists(block + 2) || block_aligned_state[block + 2] != 1) begin
      fail($sformatf("block %0d, whose lane order comes by elimination, did not start aligned", block + 2));
    end
    wait_aligned(3000, "lane 6 relocked");

    // lock after three hits and unlock after one miss
    bus_write(ADDR_LOCK_CFG, 32'h0000_0013);
    bus_transfer("lock 3 unlock 1");
    // The latest lane, lane 0, is among them. Its token is lost away from a frame start, because
    // a frame start with two claims missing leaves the order unknown.
    block = plan_block(2);
    while (stream.frame_start(block)) begin
      block++;
    end
    mark(0, block, MARKER_BAD_CRC);
    mark(3, block, MARKER_BAD_CRC);
    expected_lock_loss[0]++;
    expected_lock_loss[3]++;
    wait_block_out(block);
    wait_aligned(3000, "lanes 0 and 3 relocked after three hits");
    bus_write(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT);
    bus_transfer("lock defaults");
    wait_core(2 * BLOCK_WORDS);
    check_statistics("lanes end");
    check_steady_status("lanes end");
    check_lane_info(0, "lanes end");
  endtask
