package fau_model_pkg;

  // stream geometry
  localparam int LANES = 8;
  localparam int WORD_SYMBOLS = 8;
  localparam int BLOCK_SYMBOLS = 512;
  localparam int BLOCK_WORDS = 64;
  localparam int PILOT_PERIOD = 64;
  localparam int MARKER_SYMBOLS = 4;

  // marker and token
  localparam logic [39:0] SYNC_WORD = 40'hF6_28D3_A15C;
  localparam logic [3:0] TYPE_BLOCK = 4'h1;
  localparam logic [3:0] TYPE_FRAME = 4'h9;
  localparam logic [3:0] TYPE_UNUSED = 4'h3;
  localparam logic [4:0] CRC_RESIDUE = 5'b01100;

  // pilots
  localparam logic [15:0] PILOT_SYMBOL_DEFAULT = 16'h5A5A;
  localparam int PILOT_THRESHOLD_DEFAULT = 96;
  localparam logic [15:0] PILOT_CORRUPT_SYMBOL = 16'h1234;

  // alignment limits and latency
  localparam int MAX_SKEW = 125;
  localparam int WINDOW_WORDS = 128;
  localparam int REPEAT_LIMIT = 127;
  localparam int LATENCY_LATEST_COPY = 10;
  localparam int LATENCY_AHEAD = 11;
  localparam int OUTPUT_AFTER_NEXT_WORD = 8;
  localparam int SCHEDULE_QUORUM = 4;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LOCK_CFG = 12'h004;
  localparam logic [11:0] ADDR_PILOT_CFG = 12'h008;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_CTRL = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_PILOT_STATUS = 12'h018;
  localparam logic [11:0] ADDR_LANE_INFO = 12'h020;
  localparam logic [11:0] ADDR_LOCK_LOSS = 12'h100;
  localparam logic [11:0] ADDR_DESC_DROP = 12'h104;
  localparam logic [11:0] ADDR_EF_OVERFLOW = 12'h108;
  localparam logic [11:0] ADDR_PILOT_ERROR = 12'h10C;
  localparam int COUNTER_STRIDE = 16;

  localparam logic [31:0] ID_VALUE = 32'h4641_5501;
  localparam logic [31:0] LOCK_CFG_DEFAULT = 32'h0000_0042;
  localparam logic [31:0] PILOT_CFG_DEFAULT = 32'h0060_5A5A;
  localparam logic [31:0] LANE_ENABLE_DEFAULT = 32'h0000_00FF;
  localparam logic [31:0] LOCK_CFG_MASK = 32'h0000_00FF;
  localparam logic [31:0] PILOT_CFG_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] LANE_ENABLE_MASK = 32'h0000_00FF;

  localparam logic [31:0] CTRL_TRANSFER = 32'h0000_0001;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h0000_0002;
  localparam int CTRL_CORE_RESET_BIT = 8;
  // wait states of every CTRL write, in which the slave takes its write data
  localparam int CTRL_WRITE_WAITS = 1;

  // marker faults
  localparam int MARKER_CLEAN = 0;
  localparam int MARKER_BAD_CRC = 1;
  localparam int MARKER_BAD_COMPLEMENT = 2;
  localparam int MARKER_BAD_TYPE = 3;
  localparam int MARKER_NO_SYNC = 4;

  // data symbols
  localparam logic [14:0] DATA_MULTIPLIER = 15'h2F5B;
  localparam logic [14:0] DATA_INVERSE = 15'h68D3;
  localparam logic [14:0] DATA_MASK = 15'h1B3D;
  localparam logic [14:0] DATA_ESCAPED = 15'h28D3;
  localparam logic [15:0] DATA_ESCAPE = 16'hFFFF;

  function automatic int unsigned mix32(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // crc field of a descriptor, as the transmitter builds it
  function automatic logic [4:0] crc5_field(input logic [10:0] descriptor);
    logic [4:0] crc;
    logic feedback;
    crc = 5'b11111;
    for (int b = 0; b < 11; b++) begin
      feedback = crc[4] ^ descriptor[b];
      crc = {crc[3:0], 1'b0} ^ (feedback ? 5'b00101 : 5'b00000);
    end
    return {~crc[0], ~crc[1], ~crc[2], ~crc[3], ~crc[4]};
  endfunction

  function automatic logic [23:0] token_encode(input logic [3:0] kind, input int seq, input int lane);
    logic [10:0] descriptor;
    descriptor = {lane[2:0], seq[7:0]};
    return {crc5_field(descriptor), descriptor, ~kind, kind};
  endfunction

  // receiver view: complement, type, and the crc residue over descriptor and field in wire order
  function automatic bit token_good(input logic [23:0] token);
    logic [4:0] crc;
    logic feedback;
    if (token[7:4] != ~token[3:0]) begin
      return 0;
    end
    if (token[3:0] != TYPE_BLOCK && token[3:0] != TYPE_FRAME) begin
      return 0;
    end
    crc = 5'b11111;
    for (int b = 8; b < 24; b++) begin
      feedback = crc[4] ^ token[b];
      crc = {crc[3:0], 1'b0} ^ (feedback ? 5'b00101 : 5'b00000);
    end
    return crc == CRC_RESIDUE;
  endfunction

  function automatic logic [63:0] marker_bits(input logic [23:0] token);
    return {token, SYNC_WORD};
  endfunction

  // data symbols carry lane, block (mod 8) and position, so every word names its source. Bit 15 is
  // clear and 16'h28D3 is escaped, so data never holds the first two symbols of the sync word.
  function automatic logic [15:0] data_symbol(input int lane, input int block, input int position, input logic [14:0] key);
    logic [14:0] payload;
    logic [29:0] product;
    logic [14:0] mixed;
    payload = {lane[2:0], block[2:0], position[8:0]} ^ key;
    product = payload * DATA_MULTIPLIER;
    mixed = product[14:0] ^ DATA_MASK;
    if (mixed == DATA_ESCAPED) begin
      return DATA_ESCAPE;
    end
    return {1'b0, mixed};
  endfunction

  function automatic bit data_decode(input logic [15:0] symbol, input logic [14:0] key, output int lane, output int block_low, output int position);
    logic [14:0] mixed;
    logic [29:0] product;
    logic [14:0] payload;
    lane = 0;
    block_low = 0;
    position = 0;
    if (symbol === DATA_ESCAPE) begin
      mixed = DATA_ESCAPED;
    end else if (symbol[15] !== 1'b0 || ^symbol === 1'bx) begin
      return 0;
    end else if (symbol[14:0] == DATA_ESCAPED) begin
      return 0;
    end else begin
      mixed = symbol[14:0];
    end
    product = (mixed ^ DATA_MASK) * DATA_INVERSE;
    payload = product[14:0] ^ key;
    lane = int'(payload[14:12]);
    block_low = int'(payload[11:9]);
    position = int'(payload[8:0]);
    return 1;
  endfunction

  // read slots still owed as repeats after the latest lane moves later (move > 0) or earlier
  function automatic int owed_repeats(input int owed, input int move);
    int total;
    total = owed + move;
    if (total < 0) begin
      return 0;
    end
    if (total > REPEAT_LIMIT) begin
      return REPEAT_LIMIT;
    end
    return total;
  endfunction

  // expected latency of a lane's block-first word with continuous valid
  function automatic int expected_latency(input int skew_words, input bit ahead);
    return (ahead ? LATENCY_AHEAD : LATENCY_LATEST_COPY) + skew_words;
  endfunction

  class fau_random;
    int unsigned state;

    function new(input int unsigned seed);
      state = mix32(seed ^ 32'h9E37_79B9);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(input int low, input int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  typedef struct {
    int lane;
    int position;
    int first;
    int last;
  } twin_t;

  // per-lane symbol streams: markers, pilots and data in block space
  class fau_stream;
    int unsigned seed;
    logic [14:0] key;
    longint shift[LANES];
    int pilot_position[LANES];
    bit pilots_on[LANES];
    int pilots_off_block[LANES];
    logic [15:0] pilot_value;
    logic [15:0] pilot_value_before;
    int pilot_switch_block;
    int frame_length;
    bit frame_random;
    bit perm_static;
    logic [23:0] static_perm;
    int marker_fault[longint];
    twin_t twins[$];
    int pilot_fault[longint];
    int false_sync[longint];
    logic [23:0] perm_override[int];
    int cached_origin;
    logic [23:0] cached_perm;

    function new(input int unsigned run_seed);
      seed = run_seed;
      key = 15'(mix32(run_seed ^ 32'h5151));
      pilot_value = PILOT_SYMBOL_DEFAULT;
      pilot_value_before = PILOT_SYMBOL_DEFAULT;
      pilot_switch_block = 0;
      frame_length = 1;
      frame_random = 0;
      perm_static = 0;
      static_perm = identity_perm();
      cached_origin = -1;
      cached_perm = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        shift[lane] = 0;
        pilot_position[lane] = 10;
        pilots_on[lane] = 1;
        pilots_off_block[lane] = 32'h7FFF_FFFF;
      end
    endfunction

    // pilot changes take effect from a block on, so words already sent keep their pilots
    function void switch_pilot_value(input logic [15:0] value, input int block);
      pilot_value_before = pilot_value;
      pilot_value = value;
      pilot_switch_block = block;
    endfunction

    function void stop_pilots(input int lane, input int block);
      pilots_off_block[lane] = block;
    endfunction

    // data with the pilot value at another position of every period, from block first up to last
    function void add_twin_pilot(input int lane, input int position, input int first, input int last);
      twins.push_back('{lane: lane, position: position, first: first, last: last});
    endfunction

    static function logic [23:0] identity_perm();
      logic [23:0] perm;
      for (int lane = 0; lane < LANES; lane++) begin
        perm[3*lane +: 3] = 3'(lane);
      end
      return perm;
    endfunction

    static function logic [23:0] shuffle(input int unsigned value);
      int order[LANES];
      int pick;
      int swap;
      int unsigned state;
      logic [23:0] perm;
      state = value;
      for (int lane = 0; lane < LANES; lane++) begin
        order[lane] = lane;
      end
      for (int lane = LANES - 1; lane > 0; lane--) begin
        state = mix32(state + 32'h6D2B_79F5);
        pick = int'(state % (lane + 1));
        swap = order[lane];
        order[lane] = order[pick];
        order[pick] = swap;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        perm[3*lane +: 3] = 3'(order[lane]);
      end
      return perm;
    endfunction

    static function longint fault_key(input int lane, input int block);
      return longint'(lane) * 64'h1_0000_0000 + longint'(block);
    endfunction

    // placement of a lane: its skew in words ahead of the latest lane, the marker offset, and the
    // word of the latest lane's stream that holds the marker of origin_block
    function void place_lane(input int lane, input int origin_block, input int base, input int skew, input int offset);
      shift[lane] = longint'(BLOCK_SYMBOLS) * origin_block - 8 * longint'(base - skew) - offset;
    endfunction

    function void move_lane(input int lane, input int words_earlier, input int offset_change);
      shift[lane] = shift[lane] + 8 * longint'(words_earlier) - offset_change;
    endfunction

    // placement against another lane: markers in the input word that lies words_ahead before its own
    function void place_beside(input int lane, input int reference, input int words_ahead, input int offset);
      shift[lane] = shift[reference] + offset_of(reference) + 8 * longint'(words_ahead) - offset;
    endfunction

    function int offset_of(input int lane);
      longint position;
      position = -shift[lane];
      position = position % 8;
      if (position < 0) begin
        position = position + 8;
      end
      return int'(position);
    endfunction

    // correlator phase of a lane's pilots, counting from the first word of its stream
    function int pilot_phase(input int lane);
      longint phase;
      phase = (longint'(pilot_position[lane]) - shift[lane]) % PILOT_PERIOD;
      if (phase < 0) begin
        phase = phase + PILOT_PERIOD;
      end
      return int'(phase);
    endfunction

    // pilot position in the block that puts a lane's pilots at a correlator phase
    function void place_pilot(input int lane, input int phase);
      longint position;
      position = (longint'(phase) + shift[lane]) % PILOT_PERIOD;
      if (position < 0) begin
        position = position + PILOT_PERIOD;
      end
      pilot_position[lane] = int'(position);
    endfunction

    function bit frame_start(input int block);
      if (frame_length <= 1) begin
        return 1;
      end
      if (block % frame_length == 0) begin
        return 1;
      end
      if (frame_random) begin
        return mix32(seed ^ (block * 32'h2545_F491)) % 3 == 0;
      end
      return 0;
    endfunction

    function int frame_origin(input int block);
      int origin;
      origin = block;
      while (!frame_start(origin)) begin
        origin--;
      end
      return origin;
    endfunction

    function logic [23:0] frame_perm(input int block);
      int origin;
      origin = frame_origin(block);
      if (origin == cached_origin) begin
        return cached_perm;
      end
      cached_origin = origin;
      if (perm_override.exists(origin)) begin
        cached_perm = perm_override[origin];
      end else if (perm_static) begin
        cached_perm = static_perm;
      end else begin
        cached_perm = shuffle(mix32(seed * 32'h0100_0193 + origin));
      end
      return cached_perm;
    endfunction

    function void set_perm(input int block, input logic [23:0] perm);
      perm_override[frame_origin(block)] = perm;
      cached_origin = -1;
    endfunction

    function int logical_lane(input int lane, input int block);
      logic [23:0] perm;
      perm = frame_perm(block);
      return int'(perm[3*lane +: 3]);
    endfunction

    function int carrier(input int logical, input int block);
      logic [23:0] perm;
      perm = frame_perm(block);
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(perm[3*lane +: 3]) == logical) begin
          return lane;
        end
      end
      return -1;
    endfunction

    function logic [23:0] block_token(input int lane, input int block);
      logic [23:0] token;
      int fault;
      fault = MARKER_CLEAN;
      if (marker_fault.exists(fault_key(lane, block))) begin
        fault = marker_fault[fault_key(lane, block)];
      end
      token = token_encode(frame_start(block) ? TYPE_FRAME : TYPE_BLOCK, block & 255, logical_lane(lane, block));
      case (fault)
        MARKER_BAD_CRC: token[19 + (block % 5)] = ~token[19 + (block % 5)];
        MARKER_BAD_COMPLEMENT: token[4 + (block % 4)] = ~token[4 + (block % 4)];
        MARKER_BAD_TYPE: token[7:0] = {~TYPE_UNUSED, TYPE_UNUSED};
        default: ;
      endcase
      return token;
    endfunction

    function bit block_marker_clean(input int lane, input int block);
      return !marker_fault.exists(fault_key(lane, block));
    endfunction

    function bit is_pilot_position(input int lane, input int block, input int position);
      return pilots_on[lane] && block < pilots_off_block[lane] && position % PILOT_PERIOD == pilot_position[lane];
    endfunction

    // a false sync word with its token, placed where no pilot lies
    function void add_false_sync(input int lane, input int block, input int position, input bit good);
      int start;
      start = position;
      for (int tries = 0; tries < 64; tries++) begin
        bit clash;
        clash = 0;
        for (int symbol = 0; symbol < MARKER_SYMBOLS; symbol++) begin
          if (is_pilot_position(lane, block, start + symbol)) begin
            clash = 1;
          end
        end
        if (!clash) begin
          break;
        end
        start = start + 1;
      end
      false_sync[fault_key(lane, block)] = start * 2 + (good ? 1 : 0);
    endfunction

    function logic [15:0] symbol(input int lane, input longint point);
      int block;
      int position;
      longint fault;
      logic [63:0] marker;
      block = int'(point / BLOCK_SYMBOLS);
      position = int'(point % BLOCK_SYMBOLS);
      fault = fault_key(lane, block);
      if (position < MARKER_SYMBOLS) begin
        marker = marker_bits(block_token(lane, block));
        if (marker_fault.exists(fault) && marker_fault[fault] == MARKER_NO_SYNC) begin
          marker[31:16] = marker[31:16] ^ 16'h0100;
        end
        return marker[16*position +: 16];
      end
      if (false_sync.exists(fault)) begin
        int start;
        bit good;
        logic [23:0] token;
        start = false_sync[fault] / 2;
        good = false_sync[fault] % 2 == 1;
        if (position >= start && position < start + MARKER_SYMBOLS) begin
          token = token_encode(TYPE_BLOCK, (block + 77) & 255, (lane + 3) & 7);
          if (!good) begin
            token[21] = ~token[21];
          end
          marker = marker_bits(token);
          return marker[16*(position - start) +: 16];
        end
      end
      foreach (twins[index]) begin
        if (twins[index].lane == lane && block >= twins[index].first && block < twins[index].last
            && position % PILOT_PERIOD == twins[index].position) begin
          return block >= pilot_switch_block ? pilot_value : pilot_value_before;
        end
      end
      if (is_pilot_position(lane, block, position)) begin
        if (pilot_fault.exists(fault) && pilot_fault[fault] == position / PILOT_PERIOD) begin
          return PILOT_CORRUPT_SYMBOL;
        end
        return block >= pilot_switch_block ? pilot_value : pilot_value_before;
      end
      return data_symbol(lane, block, position, key);
    endfunction

    // raw word of a lane's input stream, word_index counting its delivered words
    function logic [127:0] input_word(input int lane, input longint word_index);
      logic [127:0] word;
      longint point;
      point = 8 * word_index + shift[lane];
      for (int k = 0; k < WORD_SYMBOLS; k++) begin
        word[16*k +: 16] = symbol(lane, point + k);
      end
      return word;
    endfunction

    // block whose marker symbol 0 lies in that input word, else -1
    function int marker_in_word(input int lane, input longint word_index);
      longint first;
      longint last;
      first = 8 * word_index + shift[lane];
      last = first + WORD_SYMBOLS - 1;
      if (first / BLOCK_SYMBOLS != last / BLOCK_SYMBOLS || first % BLOCK_SYMBOLS == 0) begin
        return int'(last / BLOCK_SYMBOLS);
      end
      return -1;
    endfunction

    // eight consecutive symbols of a lane from a block-space point
    function logic [127:0] span_word(input int lane, input longint point);
      logic [127:0] word;
      for (int k = 0; k < WORD_SYMBOLS; k++) begin
        word[16*k +: 16] = symbol(lane, point + k);
      end
      return word;
    endfunction

    // shifted word of a lane's block
    function logic [127:0] block_word(input int lane, input int block, input int index);
      return span_word(lane, longint'(block) * BLOCK_SYMBOLS + 8 * index);
    endfunction

    // expected aligned output: the word of a logical lane, taken from the lane that carries it in that frame
    function logic [127:0] logical_word(input int logical, input int block, input int index);
      return block_word(carrier(logical, block), block, index);
    endfunction

    // names the lane and block-space point of a word seen at the output, or returns 0; the block is
    // taken within eight blocks up to newest_block of that lane
    function bit identify(input logic [127:0] word, input int newest_block[LANES], output int lane, output longint point);
      int candidate_lane;
      int block_low;
      int position;
      int block;
      longint start;
      lane = -1;
      point = -1;
      for (int k = 0; k < WORD_SYMBOLS; k++) begin
        if (data_decode(word[16*k +: 16], key, candidate_lane, block_low, position)) begin
          block = newest_block[candidate_lane] - ((newest_block[candidate_lane] - block_low) & 7);
          start = longint'(block) * BLOCK_SYMBOLS + position - k;
          if (start >= 0 && span_word(candidate_lane, start) === word) begin
            lane = candidate_lane;
            point = start;
            return 1;
          end
        end
      end
      return 0;
    endfunction
  endclass

endpackage
