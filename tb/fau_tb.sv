module fau_tb;
  import fau_model_pkg::*;

  localparam int HISTORY = 4096;
  localparam int ARRIVALS = 1024;
  localparam int PATTERN_LOW_AFTER_RESET = 5;
  localparam int FALL_LIMIT = 8;
  localparam int QUIET_CYCLES = 24;
  localparam int RESET_EDGES = 20;
  localparam int CORE_RESET_MINIMUM = 16;
  localparam int BUS_RESET_MINIMUM = 8;
  localparam int ABSENT_GRACE = 12;
  localparam int STATE_ACQUIRING = 0;
  localparam int STATE_ALIGNED = 1;
  localparam int STATE_ABSENT = 2;
  localparam int STATE_READMITTED = 3;
  localparam int STATES = 4;

  // clocks and resets
  real period_ns;
  real hclk_period_ns;
  real scan_period_ns;
  real hclk_phase_ns;
  logic clk_core;
  logic hclk;
  logic scan_clk;
  logic rst_n;
  logic hresetn;

  // ports
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic [1023:0] lane_data;
  logic [7:0] lane_valid;
  logic [7:0] lane_fault;
  logic [1023:0] fec_data;
  logic fec_valid;
  logic fec_block_start;
  logic fec_frame_start;
  logic fec_aligned;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  fau_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_fault(lane_fault),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .fec_block_start(fec_block_start),
    .fec_frame_start(fec_frame_start),
    .fec_aligned(fec_aligned),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  fau_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hready(ahb_hready),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // run control
  string test_name;
  int unsigned seed;
  fau_random random;
  fau_random pattern_random;
  fau_random garbage_random;
  fau_stream stream;
  int errors;
  int print_limit;
  int trace_from;
  int trace_to;
  int cycle;
  int low_edges;
  int high_edges;
  bit first_release_seen;

  // lane drive
  bit traffic_on;
  int gap_percent;
  bit pattern_previous;
  bit lag[LANES];
  int stall_start[LANES];
  int stall_end[LANES];
  bit fault_level[LANES];
  longint word_count[LANES];
  int arrival_edge[LANES][ARRIVALS];
  int arrival_block[LANES][ARRIVALS];
  int newest_block[LANES];
  int skew_of[LANES];
  int offset_of[LANES];
  int fixed_base;
  int traffic_parity;
  bit pilot_diagonal;
  int pilot_row;
  int pilot_rotation;
  bit phase_known[LANES];

  // schedule as the specification builds it from the eight valids
  logic [7:0] captured_valid[HISTORY];
  bit schedule[HISTORY];
  int schedule_count[HISTORY];
  int release_edge;
  bit lags_known;
  bit learned_lag[LANES];
  bit latest_copy;
  int pop_total;

  // output checking
  bit previous_aligned;
  bit synced;
  int out_block;
  int out_index;
  bit order_seen;
  int map_lane[LANES];
  bit map_pending[LANES];
  longint last_point[LANES];
  bit healthy[LANES];
  bit in_config[LANES];
  int blocked_from[LANES];
  int blocked_to[LANES];
  bit expect_visible[LANES];
  int strict_blocks;
  int watchdog_cycles;
  int vanish_from[LANES];
  int vanish_to[LANES];
  int fall_deadline;
  int rejoin_lane;
  int rejoin_block;
  int rejoin_from;
  bit exempt_frame[int];
  int block_aligned_state[int];
  bit expect_steady;
  bit measuring;
  longint aligned_cycles;
  longint valid_aligned_cycles;
  int missing_slots;
  int missing_run;
  bit beyond_window;
  int runs_seen[$];
  int slots_since_reset;
  int skipped_words[LANES];
  int latency_figure;
  int latency_checks;
  int latency_state;
  int latency_by_state[STATES];
  int latency_by_offset[8];
  int offset_checks[8];
  int aligned_rises;

  // statistics expected since the last snapshot
  int expected_lock_loss[LANES];
  int expected_desc_drop[LANES];
  int expected_pilot_error[LANES];

  initial begin
    errors = 0;
    print_limit = 40;
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    first_release_seen = 0;
    clk_core = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_data = '0;
    lane_valid = '0;
    lane_fault = '0;
    traffic_on = 0;
    gap_percent = 0;
    fixed_base = -1;
    traffic_parity = -1;
    pilot_diagonal = 0;
    pilot_row = -1;
    pilot_rotation = 0;
    pattern_previous = 0;
    release_edge = -1;
    lags_known = 0;
    latest_copy = 0;
    pop_total = 0;
    previous_aligned = 0;
    synced = 0;
    out_block = 0;
    out_index = 0;
    order_seen = 0;
    expect_steady = 0;
    measuring = 0;
    aligned_cycles = 0;
    valid_aligned_cycles = 0;
    missing_slots = 0;
    missing_run = 0;
    beyond_window = 0;
    slots_since_reset = 0;
    latency_figure = 0;
    latency_checks = 0;
    latency_state = STATE_ACQUIRING;
    aligned_rises = 0;
    strict_blocks = 0;
    watchdog_cycles = 60000;
    fall_deadline = -1;
    rejoin_lane = -1;
    rejoin_block = -1;
    rejoin_from = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      captured_valid[slot] = '0;
      schedule[slot] = 0;
      schedule_count[slot] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lag[lane] = 0;
      stall_start[lane] = 0;
      stall_end[lane] = 0;
      fault_level[lane] = 0;
      word_count[lane] = 0;
      newest_block[lane] = 0;
      skew_of[lane] = 0;
      offset_of[lane] = 0;
      learned_lag[lane] = 0;
      map_lane[lane] = -1;
      map_pending[lane] = 0;
      last_point[lane] = -1;
      healthy[lane] = 1;
      blocked_from[lane] = -1;
      blocked_to[lane] = -1;
      expect_visible[lane] = 0;
      skipped_words[lane] = 0;
      phase_known[lane] = 0;
      vanish_from[lane] = -1;
      vanish_to[lane] = -1;
      expected_lock_loss[lane] = 0;
      expected_desc_drop[lane] = 0;
      expected_pilot_error[lane] = 0;
      for (int slot = 0; slot < ARRIVALS; slot++) begin
        arrival_edge[lane][slot] = 0;
        arrival_block[lane][slot] = -1;
      end
    end
    for (int state = 0; state < STATES; state++) begin
      latency_by_state[state] = 0;
    end
    for (int offset = 0; offset < 8; offset++) begin
      latency_by_offset[offset] = 0;
      offset_checks[offset] = 0;
    end
  end

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= print_limit) begin
      $display("ERROR %0t cycle %0d [%s]: %s", $time, cycle, test_name, message);
    end
  endfunction

  task automatic finish_run();
    int total;
    if (latency_checks == 0) begin
      fail("no block-first word was measured for latency");
    end
    $display("FIGURE latency_cycles %0d", latency_figure);
    if (test_name == "workload") begin
      if (aligned_cycles == 0) begin
        fail("the workload never reached an aligned window");
        $display("FIGURE symbols_per_cycle 0");
      end else begin
        $display("FIGURE symbols_per_cycle %0d", (64 * valid_aligned_cycles) / aligned_cycles);
      end
    end
    total = errors + u_ahb.errors;
    $display("checks: %0d blocks compared while aligned, %0d latency measurements, %0d errors", strict_blocks, latency_checks, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
      first_release_seen <= 1;
    end
  end

  // lane drive, just after the falling edge so that test steps taken at that edge apply
  function automatic logic [127:0] garbage_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32*part +: 32] = garbage_random.next() & 32'h7FFF_7FFF;
    end
    return word;
  endfunction

  function automatic int history_slot(input int edge_index);
    return ((edge_index % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic bit scheduled_at(input int edge_index);
    if (release_edge < 0 || edge_index < release_edge || edge_index <= cycle - HISTORY + 2) begin
      return 0;
    end
    return schedule[history_slot(edge_index)];
  endfunction

  // lags are learned from the first valid after reset, which the pattern's low start makes exact
  function automatic void model_schedule(input int capture, input logic [7:0] valid);
    int slot;
    int views;
    bit pop;
    slot = history_slot(capture);
    captured_valid[slot] = valid;
    pop = 0;
    if (release_edge < 0) begin
      lags_known = 0;
    end else begin
      if (!lags_known && valid != 8'h00) begin
        latest_copy = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          learned_lag[lane] = !valid[lane];
          latest_copy = latest_copy | learned_lag[lane];
        end
        lags_known = 1;
      end
      if (lags_known) begin
        views = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (learned_lag[lane] == latest_copy) begin
            views += valid[lane];
          end else begin
            views += captured_valid[history_slot(capture - 1)][lane];
          end
        end
        pop = views >= SCHEDULE_QUORUM;
      end
    end
    schedule[slot] = pop;
    pop_total += pop;
    schedule_count[slot] = pop_total;
  endfunction

  function automatic void drive_lanes();
    int capture;
    bit pattern_now;
    logic [1023:0] data;
    logic [7:0] valid;
    logic [7:0] fault;
    int block;
    int slot;
    capture = cycle + 1;
    if (rst_n !== 1'b1) begin
      release_edge = -1;
    end else if (release_edge < 0) begin
      release_edge = capture;
    end
    pattern_now = traffic_on && release_edge >= 0 && capture - release_edge >= PATTERN_LOW_AFTER_RESET
                  && !(gap_percent > 0 && pattern_random.chance(gap_percent));
    for (int lane = 0; lane < LANES; lane++) begin
      valid[lane] = (lag[lane] ? pattern_previous : pattern_now) && !(capture >= stall_start[lane] && capture < stall_end[lane]);
      fault[lane] = fault_level[lane];
      if (valid[lane]) begin
        if (fault_level[lane]) begin
          data[128*lane +: 128] = garbage_word();
        end else begin
          data[128*lane +: 128] = stream.input_word(lane, word_count[lane]);
        end
        block = stream.marker_in_word(lane, word_count[lane]);
        if (block >= 0) begin
          slot = block % ARRIVALS;
          arrival_edge[lane][slot] = capture;
          arrival_block[lane][slot] = block;
          newest_block[lane] = block;
        end
        word_count[lane]++;
      end else begin
        data[128*lane +: 128] = garbage_word();
      end
    end
    pattern_previous = pattern_now;
    lane_data = data;
    lane_valid = valid;
    lane_fault = fault;
    model_schedule(capture, valid);
  endfunction

  always @(negedge clk_core) begin
    #(period_ns * 0.1);
    if (stream != null) begin
      drive_lanes();
    end
  end

  // fec outputs come straight from registers, so nothing may move them between clock edges
  always @(negedge clk_core) begin
    logic [1027:0] earlier;
    earlier = {fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned};
    #(period_ns * 0.3);
    if (first_release_seen && rst_n === 1'b1 && scan_mode === 1'b0 && {fec_data, fec_valid, fec_block_start, fec_frame_start, fec_aligned} !== earlier) begin
      fail("an fec output changed between clock edges");
    end
  end

  // expected figures from arrivals
  function automatic int adjusted_arrival(input int lane, input int block);
    int slot;
    slot = block % ARRIVALS;
    if (arrival_block[lane][slot] != block) begin
      return -1;
    end
    return arrival_edge[lane][slot] + (latest_copy ? 1 : 0) - (learned_lag[lane] ? 1 : 0);
  endfunction

  // read delay of each lane from the arrivals of one block, with the latest present lane as reference
  function automatic int expected_read_delay(input int lane, input int block, input bit considered[LANES]);
    int newest;
    int adjusted;
    int delay;
    newest = -1;
    for (int other = 0; other < LANES; other++) begin
      if (considered[other]) begin
        adjusted = adjusted_arrival(other, block);
        if (adjusted > newest) begin
          newest = adjusted;
        end
      end
    end
    adjusted = adjusted_arrival(lane, block);
    if (adjusted < 0 || newest < 0) begin
      return -1;
    end
    // a refused lane reads at the latest lane's delay
    delay = 2 + schedule_count[history_slot(newest)] - schedule_count[history_slot(adjusted)];
    return delay > 2 + MAX_SKEW ? 2 : delay;
  endfunction

  // first scheduled edge after an arrival, up to a limit, or -1
  function automatic int next_scheduled(input int arrival, input int limit);
    for (int edge_step = arrival + 1; edge_step <= limit; edge_step++) begin
      if (scheduled_at(edge_step)) begin
        return edge_step;
      end
    end
    return -1;
  endfunction

  function automatic void check_latency(input int edge_index, input int lane_of[LANES], input longint point_of[LANES]);
    int block;
    int newest;
    int adjusted;
    int following;
    int latency;
    int expected;
    int skew;
    block = -1;
    for (int k = 0; k < LANES; k++) begin
      if (lane_of[k] >= 0 && point_of[k] % BLOCK_SYMBOLS == 0 && int'(point_of[k] / BLOCK_SYMBOLS) > block) begin
        block = int'(point_of[k] / BLOCK_SYMBOLS);
      end
    end
    if (block < 0) begin
      return;
    end
    newest = -1;
    for (int k = 0; k < LANES; k++) begin
      if (lane_of[k] >= 0 && point_of[k] == longint'(block) * BLOCK_SYMBOLS) begin
        adjusted = adjusted_arrival(lane_of[k], block);
        if (adjusted < 0) begin
          fail($sformatf("block %0d of lane %0d at the output, but the bench never sent its marker", block, lane_of[k]));
          return;
        end
        if (adjusted > newest) begin
          newest = adjusted;
        end
      end
    end
    following = next_scheduled(newest, edge_index - OUTPUT_AFTER_NEXT_WORD);
    if (following < 0 || edge_index != following + OUTPUT_AFTER_NEXT_WORD) begin
      // A lane that is not shown may be the latest aligned lane, and the shown lanes then carry
      // their skews to it: a lane absent since the last frame start, or one locked but not yet in
      // the order.
      for (int lane = 0; lane < LANES; lane++) begin
        bit shown;
        shown = 0;
        for (int k = 0; k < LANES; k++) begin
          if (lane_of[k] == lane) begin
            shown = 1;
          end
        end
        adjusted = adjusted_arrival(lane, block);
        if (!shown && (in_config[lane] || (!is_blocked(lane) && !fault_level[lane])) && adjusted > newest
            && next_scheduled(adjusted, edge_index - OUTPUT_AFTER_NEXT_WORD) + OUTPUT_AFTER_NEXT_WORD == edge_index) begin
          return;
        end
      end
      fail($sformatf("block %0d first word left at edge %0d, the latest shown lane's marker arrived for edge %0d (schedule puts it at %0d)",
                     block, edge_index, newest, following < 0 ? -1 : following + OUTPUT_AFTER_NEXT_WORD));
      return;
    end
    if (following != newest + 1) begin
      return;
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_of[k] >= 0 && point_of[k] == longint'(block) * BLOCK_SYMBOLS) begin
        adjusted = adjusted_arrival(lane_of[k], block);
        skew = schedule_count[history_slot(newest)] - schedule_count[history_slot(adjusted)];
        if (skew == newest - adjusted) begin
          latency = edge_index - arrival_edge[lane_of[k]][block % ARRIVALS] + 1;
          expected = expected_latency(skew, learned_lag[lane_of[k]] != latest_copy);
          if (latency != expected) begin
            fail($sformatf("lane %0d block %0d at skew %0d: latency %0d, expected %0d", lane_of[k], block, skew, latency, expected));
          end
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_of[k] >= 0 && point_of[k] == longint'(block) * BLOCK_SYMBOLS && adjusted_arrival(lane_of[k], block) == newest) begin
        latency = edge_index - arrival_edge[lane_of[k]][block % ARRIVALS] + 1;
        if (latency > latency_figure) begin
          latency_figure = latency;
        end
        latency_checks++;
        latency_by_state[latency_state]++;
        latency_by_offset[stream.offset_of(lane_of[k])] = latency;
        offset_checks[stream.offset_of(lane_of[k])]++;
      end
    end
  endfunction

  // a run of repeated slots is as long as the move of the latest lane, the distance between two lanes
  function automatic bit lane_distance(input int words);
    int block;
    int first;
    int second;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        // the block before the newest that both lanes have sent, whose schedule counts are known
        block = (newest_block[lane] < newest_block[other] ? newest_block[lane] : newest_block[other]) - 1;
        first = block < 0 ? -1 : adjusted_arrival(lane, block);
        second = block < 0 ? -1 : adjusted_arrival(other, block);
        if (first >= 0 && second > first && schedule_count[history_slot(second)] - schedule_count[history_slot(first)] == words) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // the order loads as a whole at a frame start, so the first words after reset are word 0 of one
  // block that starts a frame, each on the logical lane its token names
  function automatic bit first_order_words();
    int lane;
    longint point;
    int block;
    int shown_block;
    shown_block = -1;
    for (int k = 0; k < LANES; k++) begin
      if (fec_data[128*k +: 128] !== '0) begin
        if (!stream.identify(fec_data[128*k +: 128], newest_block, lane, point) || point % BLOCK_SYMBOLS != 0) begin
          return 0;
        end
        block = int'(point / BLOCK_SYMBOLS);
        if ((shown_block >= 0 && block != shown_block) || !stream.frame_start(block) || stream.logical_lane(lane, block) != k) begin
          return 0;
        end
        shown_block = block;
      end
    end
    return shown_block >= 0;
  endfunction

  function automatic void clear_output_state();
    synced = 0;
    missing_run = 0;
    slots_since_reset = 0;
    previous_aligned = 0;
    order_seen = 0;
    for (int k = 0; k < LANES; k++) begin
      map_lane[k] = -1;
      map_pending[k] = 0;
      last_point[k] = -1;
      in_config[k] = 0;
    end
  endfunction

  function automatic void monitor_outputs();
    int edge_index;
    bit expected_slot;
    bit rising;
    int lane_of[LANES];
    longint point_of[LANES];
    logic [127:0] word;
    logic [127:0] expected;
    bit used[LANES];
    int lane;
    longint point;
    int block;
    bit good;

    edge_index = cycle;
    if (!first_release_seen || scan_mode !== 1'b0) begin
      return;
    end
    if (rst_n !== 1'b1 || low_edges > 0 || high_edges == 0) begin
      clear_output_state();
      if (low_edges >= 3 && ({fec_valid, fec_block_start, fec_frame_start, fec_aligned} !== 4'b0000 || fec_data !== '0)) begin
        fail("fec outputs not zero during the core reset");
      end
      return;
    end
    if ($isunknown({fec_valid, fec_block_start, fec_frame_start, fec_aligned})) begin
      fail("an fec control output is unknown");
      return;
    end
    if (high_edges < 2) begin
      return;
    end

    // after the first valid, scheduled slots go without fec_valid only as repeats after the latest
    // lane moved later, in runs as long as the move
    expected_slot = scheduled_at(edge_index - OUTPUT_AFTER_NEXT_WORD);
    if (expected_slot && fec_valid !== 1'b1) begin
      missing_slots++;
      if (slots_since_reset > 0) begin
        missing_run++;
        // a frame start that falls on a repeated word loads its order unseen
        for (int k = 0; k < LANES; k++) begin
          map_pending[k] = 1;
        end
      end
      if (missing_run == WINDOW_WORDS && !beyond_window) begin
        fail($sformatf("fec_valid low in %0d scheduled slots in a row, a whole window", WINDOW_WORDS));
      end
    end else if (expected_slot) begin
      // moves past the window are checked by their test against the owed repeats
      if (missing_run > 0 && beyond_window) begin
        runs_seen.push_back(missing_run);
      end else if (missing_run > 0 && !lane_distance(missing_run)) begin
        fail($sformatf("fec_valid low in %0d scheduled slots in a row, which is the distance of no two lanes", missing_run));
      end
      missing_run = 0;
    end
    if (expected_slot) begin
      slots_since_reset++;
    end
    if (fec_valid === 1'b1 && !expected_slot) begin
      fail("fec_valid high in a slot for which no word was scheduled");
    end
    if (fec_frame_start === 1'b1) begin
      for (int k = 0; k < LANES; k++) begin
        map_pending[k] = 1;
      end
    end
    if (!order_seen && high_edges >= 12 && fec_data !== '0) begin
      if (missing_run > 0 && fec_valid !== 1'b1) begin
        // the order loaded at a frame start among repeated words, which carry no meaning
        order_seen = 1;
      end else if (fec_frame_start === 1'b1 && first_order_words()) begin
        order_seen = 1;
      end else begin
        fail($sformatf("fec_data not zero before any lane order was loaded (fec_valid %b, lane 0 %h)", fec_valid, fec_data[127:0]));
      end
    end

    // aligned flag
    rising = fec_aligned === 1'b1 && !previous_aligned;
    if (rising) begin
      aligned_rises++;
      synced = 0;
      if (fec_frame_start !== 1'b1) begin
        fail("fec_aligned rose away from a frame start");
      end
    end
    if (fec_aligned !== 1'b1) begin
      if (previous_aligned && expect_steady) begin
        fail("fec_aligned fell while the lanes were steady");
      end
      synced = 0;
    end
    previous_aligned = fec_aligned === 1'b1;
    if (fall_deadline >= 0 && edge_index >= fall_deadline) begin
      if (fec_aligned !== 1'b0) begin
        fail($sformatf("fec_aligned still high %0d cycles after the event that ends the configuration", FALL_LIMIT));
      end
      fall_deadline = -1;
    end
    if (measuring && fec_aligned === 1'b1) begin
      aligned_cycles++;
      if (fec_valid === 1'b1) begin
        valid_aligned_cycles++;
      end
    end

    if (fec_valid !== 1'b1) begin
      if (fec_aligned === 1'b1 && synced && expected_slot) begin
        fail("fec_valid low in an aligned slot with a scheduled word");
      end
      return;
    end

    // words: strict against the model while aligned, else identified one by one
    if (fec_aligned === 1'b1 && synced) begin
      for (int k = 0; k < LANES; k++) begin
        lane = stream.carrier(k, out_block);
        expected = stream.logical_word(k, out_block, out_index);
        word = fec_data[128*k +: 128];
        lane_of[k] = lane;
        point_of[k] = longint'(out_block) * BLOCK_SYMBOLS + 8 * out_index;
        if (word !== expected && word === '0 && vanish_from[lane] >= 0 && cycle >= vanish_from[lane] && cycle <= vanish_to[lane]) begin
          lane_of[k] = -1;
        end else if (word !== expected) begin
          if (stream.identify(word, newest_block, lane, point)) begin
            fail($sformatf("logical lane %0d: expected block %0d word %0d of lane %0d, seen lane %0d block %0d symbol %0d",
                           k, out_block, out_index, lane_of[k], lane, point / BLOCK_SYMBOLS, point % BLOCK_SYMBOLS));
          end else begin
            fail($sformatf("logical lane %0d: expected block %0d word %0d of lane %0d, seen %h",
                           k, out_block, out_index, lane_of[k], word));
          end
          lane_of[k] = -1;
        end
      end
      if (fec_block_start !== (out_index == 0)) begin
        fail($sformatf("fec_block_start %b at block %0d word %0d", fec_block_start, out_block, out_index));
      end
      if (out_index == 0) begin
        strict_blocks++;
      end
      if (fec_frame_start !== (out_index == 0 && stream.frame_start(out_block))) begin
        fail($sformatf("fec_frame_start %b at block %0d word %0d", fec_frame_start, out_block, out_index));
      end
      out_index++;
      if (out_index == BLOCK_WORDS) begin
        out_index = 0;
        out_block++;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        word = fec_data[128*k +: 128];
        if (word === '0) begin
          lane_of[k] = -1;
          point_of[k] = -1;
        end else if (stream.identify(word, newest_block, lane, point)) begin
          lane_of[k] = lane;
          point_of[k] = point;
        end else begin
          lane_of[k] = -1;
          point_of[k] = -1;
          fail($sformatf("logical lane %0d carries a word of no lane: %h", k, word));
        end
      end
      if (fec_aligned === 1'b1) begin
        good = 1;
        block = -1;
        for (int k = 0; k < LANES; k++) begin
          if (lane_of[k] < 0 || point_of[k] % 8 != 0 || point_of[k] != point_of[0]) begin
            good = 0;
          end else if (stream.carrier(k, int'(point_of[k] / BLOCK_SYMBOLS)) != lane_of[k]) begin
            good = 0;
          end
        end
        if (!good) begin
          fail("fec_aligned high but the eight words are not one block position in the frame's lane order");
        end else begin
          synced = 1;
          out_block = int'(point_of[0] / BLOCK_SYMBOLS);
          out_index = int'((point_of[0] % BLOCK_SYMBOLS) / 8);
          if (fec_block_start !== (out_index == 0)) begin
            fail($sformatf("fec_block_start %b at block %0d word %0d", fec_block_start, out_block, out_index));
          end
          out_index++;
          if (out_index == BLOCK_WORDS) begin
            out_index = 0;
            out_block++;
          end
        end
      end
    end

    if (cycle >= trace_from && cycle <= trace_to) begin
      string line;
      line = $sformatf("trace %0d in %b/%b valid %b block %b frame %b aligned %b sched %b:", cycle, lane_valid, lane_fault, fec_valid, fec_block_start, fec_frame_start,
                       fec_aligned, expected_slot);
      for (int k = 0; k < LANES; k++) begin
        if (lane_of[k] >= 0) begin
          line = {line, $sformatf(" %0d=L%0d/B%0d.%0d", k, lane_of[k], point_of[k] / BLOCK_SYMBOLS, point_of[k] % BLOCK_SYMBOLS)};
        end else begin
          line = {line, $sformatf(" %0d=-", k)};
        end
      end
      $display("%s", line);
    end

    // rules that hold in every state
    for (int k = 0; k < LANES; k++) begin
      used[k] = 0;
    end
    for (int k = 0; k < LANES; k++) begin
      lane = lane_of[k];
      if (lane < 0) begin
        continue;
      end
      point = point_of[k];
      block = int'(point / BLOCK_SYMBOLS);
      if (used[lane]) begin
        fail($sformatf("lane %0d shows on two logical lanes", lane));
      end
      used[lane] = 1;
      if (is_blocked(lane)) begin
        fail($sformatf("absent lane %0d shows on logical lane %0d", lane, k));
      end
      // a readmitted lane sits out the decision for the block of its first token
      if (lane == rejoin_lane && cycle >= rejoin_from && block <= rejoin_block) begin
        fail($sformatf("readmitted lane %0d shows block %0d on logical lane %0d, but its first token was for block %0d",
                       lane, block, k, rejoin_block));
      end
      if (map_lane[k] >= 0 && map_lane[k] != lane && !map_pending[k]) begin
        fail($sformatf("logical lane %0d moved from lane %0d to lane %0d away from a frame start", k, map_lane[k], lane));
      end
      map_lane[k] = lane;
      map_pending[k] = 0;
      if (point % 8 == 0 && point % BLOCK_SYMBOLS == 0 && !block_aligned_state.exists(block)) begin
        block_aligned_state[block] = fec_aligned === 1'b1;
      end
      // before any order is loaded nothing may show, which the zero check above reports
      if (healthy[lane] && order_seen) begin
        if (point % 8 != 0) begin
          fail($sformatf("lane %0d shows a word off its block grid (symbol %0d)", lane, point % BLOCK_SYMBOLS));
        end else if (!exempt_frame.exists(stream.frame_origin(block)) && stream.logical_lane(lane, block) != k) begin
          fail($sformatf("lane %0d block %0d on logical lane %0d, its token names %0d", lane, block, k, stream.logical_lane(lane, block)));
        end
        if (last_point[lane] >= 0 && point != last_point[lane] + 8) begin
          // the latest lane moved earlier, and every lane skips to its next block start
          if (point > last_point[lane] && point % BLOCK_SYMBOLS == 0 && fec_block_start === 1'b1) begin
            skipped_words[lane] += int'((point - last_point[lane] - 8) / 8);
          end else begin
            fail($sformatf("lane %0d word repeated or out of order: block %0d symbol %0d after block %0d symbol %0d",
                           lane, block, point % BLOCK_SYMBOLS, last_point[lane] / BLOCK_SYMBOLS, last_point[lane] % BLOCK_SYMBOLS));
          end
        end
        last_point[lane] = point;
      end
    end

    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if (expect_visible[lane_index] && !used[lane_index]) begin
        fail($sformatf("lane %0d missing from the output", lane_index));
      end
    end

    if (fec_block_start === 1'b1) begin
      check_latency(edge_index, lane_of, point_of);
    end
    // a lane that leaves the output comes back at a frame start, so its words start afresh
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if (used[lane_index]) begin
        in_config[lane_index] = 1;
      end else begin
        last_point[lane_index] = -1;
        if (fec_frame_start === 1'b1) begin
          in_config[lane_index] = 0;
        end
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (stream != null) begin
      monitor_outputs();
    end
  end

  // test steps
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_aligned(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(fec_aligned === 1'b1 && synced) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not aligned after %0d cycles", what, limit));
    end
  endtask

  task automatic pulse_core_reset(input int edges);
    @(negedge clk_core);
    rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      phase_known[lane] = 0;
    end
    repeat (edges) @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  task automatic pulse_bus_reset(input int edges);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (edges) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  function automatic bit is_blocked(input int lane);
    return blocked_from[lane] >= 0 && cycle >= blocked_from[lane] && (blocked_to[lane] < 0 || cycle < blocked_to[lane]);
  endfunction

  // a lane that must stay absent (its words never at the output) from a grace period on
  function automatic void block_lane(input int lane, input int grace);
    phase_known[lane] = 0;
    blocked_from[lane] = cycle + grace;
    blocked_to[lane] = -1;
    healthy[lane] = 0;
    expect_visible[lane] = 0;
  endfunction

  // readmission takes at least 16 cycles
  function automatic void unblock_lane(input int lane);
    if (blocked_from[lane] >= 0 && (blocked_to[lane] < 0 || blocked_to[lane] > cycle + 16)) begin
      blocked_to[lane] = cycle + 16;
    end
  endfunction

  // the event is captured at the next edge; the lane's output may turn zero before fec_aligned falls
  function automatic void lane_event(input int lane, input int capture);
    vanish_from[lane] = capture;
    vanish_to[lane] = capture + FALL_LIMIT;
    if (fec_aligned === 1'b1) begin
      fall_deadline = capture + FALL_LIMIT;
    end
  endfunction

  function automatic void set_fault(input int lane, input bit level);
    fault_level[lane] = level;
    if (level) begin
      block_lane(lane, ABSENT_GRACE);
      lane_event(lane, cycle + 1);
    end else begin
      unblock_lane(lane);
    end
  endfunction

  // bus access with checks
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                            output logic [31:0] read_data, output bit error, output int waits);
    @(negedge hclk);
    u_ahb.access(write, address, data, size, read_data, error, waits);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int waits;
    bus_access(1'b1, address, data, 3'b010, read_data, error, waits);
    if (error) begin
      fail($sformatf("write of %h to 0x%03h got ERROR", data, address));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bus_access(1'b0, address, 32'h0, 3'b010, data, error, waits);
    if (error) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
  endtask

  task automatic bus_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    bus_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic bus_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    bus_access(write, address, 32'hFFFF_FFFF, size, data, error, waits);
    if (!error) begin
      fail($sformatf("%s: %s of 0x%03h size %0d got OKAY", what, write ? "write" : "read", address, size));
    end
  endtask

  task automatic wait_ctrl_idle(input string what);
    logic [31:0] data;
    bit error;
    int waits;
    int polls;
    polls = 0;
    do begin
      bus_access(1'b0, ADDR_CTRL, 32'h0, 3'b010, data, error, waits);
      polls++;
      if (error) begin
        fail($sformatf("%s: CTRL read got ERROR", what));
      end
    end while ((data[0] !== 1'b0 || data[1] !== 1'b0 || data[CTRL_CORE_RESET_BIT] !== 1'b0) && polls < 200);
    if (polls >= 200) begin
      fail($sformatf("%s: CTRL still %h after 200 reads", what, data));
    end
  endtask

  task automatic bus_transfer(input string what);
    bus_write(ADDR_CTRL, CTRL_TRANSFER);
    wait_ctrl_idle(what);
  endtask

  task automatic bus_snapshot(input string what);
    bus_write(ADDR_CTRL, CTRL_SNAPSHOT);
    wait_ctrl_idle(what);
  endtask

  task automatic check_status(input logic [7:0] present, input logic [7:0] locked, input logic [7:0] aligned, input bit fec,
                              input bit order_known, input string what);
    bus_expect(ADDR_STATUS, 32'hFFFF_FFFF, {6'b0, order_known, fec, aligned, locked, present}, what);
  endtask

  // snapshot, then every counter against the events the test caused since the last snapshot
  task automatic check_statistics(input string what);
    bus_snapshot(what);
    check_counters(what);
  endtask

  task automatic check_counters(input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      bus_expect(ADDR_LOCK_LOSS + COUNTER_STRIDE * lane, 32'hFFFF_FFFF, expected_lock_loss[lane], $sformatf("%s LOCK_LOSS_%0d", what, lane));
      bus_expect(ADDR_DESC_DROP + COUNTER_STRIDE * lane, 32'hFFFF_FFFF, expected_desc_drop[lane], $sformatf("%s DESC_DROP_%0d", what, lane));
      bus_expect(ADDR_EF_OVERFLOW + COUNTER_STRIDE * lane, 32'hFFFF_FFFF, 32'h0, $sformatf("%s EF_OVERFLOW_%0d", what, lane));
      bus_expect(ADDR_PILOT_ERROR + COUNTER_STRIDE * lane, 32'hFFFF_FFFF, expected_pilot_error[lane], $sformatf("%s PILOT_ERROR_%0d", what, lane));
      expected_lock_loss[lane] = 0;
      expected_desc_drop[lane] = 0;
      expected_pilot_error[lane] = 0;
    end
  endtask

  // lane info of the last snapshot: offset, read delay and pilot phase within a word, and the
  // logical lane when the test keeps the order fixed
  task automatic check_lane_info(input bit check_logical, input string what);
    logic [31:0] data;
    int block;
    int delay;
    bit considered[LANES];
    block = newest_block[0];
    for (int lane = 0; lane < LANES; lane++) begin
      considered[lane] = !is_blocked(lane) && !fault_level[lane];
      if (newest_block[lane] < block) begin
        block = newest_block[lane];
      end
    end
    block = block - 1;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_read(ADDR_LANE_INFO + 4 * lane, data);
      if ((data & 32'hFFC0_8088) !== 32'h0) begin
        fail($sformatf("%s LANE_INFO_%0d unused bits set: %h", what, lane, data));
      end
      if (data[2:0] !== 3'(stream.offset_of(lane))) begin
        fail($sformatf("%s LANE_INFO_%0d offset %0d, expected %0d", what, lane, data[2:0], stream.offset_of(lane)));
      end
      if (check_logical && data[6:4] !== 3'(stream.logical_lane(lane, block))) begin
        fail($sformatf("%s LANE_INFO_%0d logical lane %0d, expected %0d", what, lane, data[6:4], stream.logical_lane(lane, block)));
      end
      delay = expected_read_delay(lane, block, considered);
      if (delay >= 0 && int'(data[14:8]) != delay) begin
        fail($sformatf("%s LANE_INFO_%0d read delay %0d, expected %0d", what, lane, data[14:8], delay));
      end
      if (stream.pilots_on[lane] && data[18:16] !== 3'((stream.offset_of(lane) + stream.pilot_position[lane]) % 8)) begin
        fail($sformatf("%s LANE_INFO_%0d pilot phase %0d, its pilots lie at symbol %0d of a word", what, lane, data[21:16],
                       (stream.offset_of(lane) + stream.pilot_position[lane]) % 8));
      end else if (stream.pilots_on[lane] && phase_known[lane] && data[21:16] !== 6'(stream.pilot_phase(lane))) begin
        fail($sformatf("%s LANE_INFO_%0d pilot phase %0d, expected %0d", what, lane, data[21:16], stream.pilot_phase(lane)));
      end
    end
  endtask

  // stream set-up
  task automatic place_lanes(input int origin_block, input int base);
    string line;
    line = $sformatf("lanes from block %0d (skew/offset/lag/pilot):", origin_block);
    for (int lane = 0; lane < LANES; lane++) begin
      stream.place_lane(lane, origin_block, base, skew_of[lane], offset_of[lane]);
      line = {line, $sformatf(" %0d/%0d/%0d/%0d", skew_of[lane], offset_of[lane], lag[lane], stream.pilot_position[lane])};
    end
    $display("%s", line);
  endtask

  // The draws go in statements of their own, because simulators may take arguments in any order.
  // Lanes flushed before the traffic count their pilot phase from its first word. On the diagonal
  // every row and every symbol of the correlator holds one lane's pilots, and on a row every
  // symbol of that row does.
  task automatic place_new_lanes();
    int base;
    int origin_block;
    int diagonal[LANES];
    diagonal = '{0, 35, 18, 31, 13, 41, 54, 60};
    base = fixed_base >= 0 ? fixed_base : random.range(0, 63);
    origin_block = 256 + random.range(0, 255);
    place_lanes(origin_block, base);
    for (int lane = 0; lane < LANES; lane++) begin
      phase_known[lane] = 1;
      if (pilot_diagonal) begin
        stream.place_pilot(lane, diagonal[lane]);
      end else if (pilot_row >= 0) begin
        stream.place_pilot(lane, 8 * pilot_row + (lane + pilot_rotation) % 8);
      end
    end
  endtask

  task automatic random_lanes(input int latest_lane, input int skew_low, input int skew_high);
    for (int lane = 0; lane < LANES; lane++) begin
      skew_of[lane] = lane == latest_lane ? 0 : random.range(skew_low, skew_high);
      offset_of[lane] = random.range(0, 7);
      stream.pilot_position[lane] = random.range(0, 63);
    end
  endtask

  task automatic random_lags();
    bit any_ahead;
    bit any_late;
    do begin
      any_ahead = 0;
      any_late = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lag[lane] = random.chance(50);
        any_ahead = any_ahead | !lag[lane];
        any_late = any_late | lag[lane];
      end
    end while (!(any_ahead && any_late));
  endtask

  // core reset with traffic stopped, new placement, then traffic after a quiet spell
  task automatic restart_traffic(input int reset_edges, input int release_delay, input int quiet_extra);
    traffic_on = 0;
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (reset_edges) @(negedge clk_core);

    // The new traffic numbers its blocks afresh, so faults, pilot changes, orders
    // and arrivals kept under the old numbers are dropped to keep them off the new blocks.
    stream.marker_fault.delete();
    stream.false_sync.delete();
    stream.pilot_fault.delete();
    stream.twins.delete();
    stream.switch_pilot_value(stream.pilot_value, 0);
    stream.perm_override.delete();
    stream.cached_origin = -1;
    block_aligned_state.delete();
    exempt_frame.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < ARRIVALS; slot++) begin
        arrival_block[lane][slot] = -1;
      end
      stream.pilots_off_block[lane] = 32'h7FFF_FFFF;
      word_count[lane] = 0;
      stall_start[lane] = 0;
      stall_end[lane] = 0;
      newest_block[lane] = 0;
      last_point[lane] = -1;
      fault_level[lane] = 0;
      healthy[lane] = 1;
      blocked_from[lane] = -1;
      blocked_to[lane] = -1;
      expect_visible[lane] = 0;
    end
    place_new_lanes();
    repeat (release_delay) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES + quiet_extra) @(negedge clk_core);
    if (traffic_parity >= 0 && (cycle - release_edge) % 2 != traffic_parity) begin
      @(negedge clk_core);
    end
    traffic_on = 1;
  endtask

  task automatic start_run();
    fork
      begin
        repeat (RESET_EDGES) @(negedge clk_core);
        rst_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_MINIMUM + 2) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    place_new_lanes();
    repeat (QUIET_CYCLES) @(negedge clk_core);
    traffic_on = 1;
  endtask

  // blocks planned ahead of every lane's stream
  function automatic int plan_block(input int margin);
    int newest;
    newest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (newest_block[lane] > newest) begin
        newest = newest_block[lane];
      end
    end
    return newest + margin;
  endfunction

  function automatic logic [23:0] swapped(input logic [23:0] perm, input int first, input int second);
    logic [23:0] result;
    result = perm;
    result[3*first +: 3] = perm[3*second +: 3];
    result[3*second +: 3] = perm[3*first +: 3];
    return result;
  endfunction

  // marker arrival edge of a block on a lane, waiting for it
  task automatic wait_marker(input int lane, input int block);
    int waited;
    waited = 0;
    while (arrival_block[lane][block % ARRIVALS] != block && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  `include "fau_tb_tests.svh"

  initial begin
    #0;
    test_name = "workload";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("print_limit=%d", print_limit));
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    hclk_period_ns = 2.5;
    scan_period_ns = 10.0;
    random = new(seed);
    pattern_random = new(seed + 101);
    garbage_random = new(seed + 202);
    stream = new(seed);
    hclk_phase_ns = 0.05 + 0.1 * (seed % 23);
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          #(hclk_period_ns / 2.0);
          hclk = ~hclk;
        end
      end
      forever begin
        #(scan_period_ns / 2.0);
        scan_clk = ~scan_clk;
      end
      begin
        @(negedge clk_core);
        while (cycle < watchdog_cycles) begin
          @(negedge clk_core);
        end
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "latency": test_latency_states();
      "stall": test_stall();
      "offsets": test_offsets();
      "skew": test_skew();
      "tokens": test_tokens();
      "latest": test_latest_lane();
      "pilots": test_pilots();
      "resets": test_resets();
      "registers": test_registers();
      "lanes": test_lanes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
