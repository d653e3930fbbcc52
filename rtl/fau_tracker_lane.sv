module fau_tracker_lane
  import fau_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    desc_valid,
  input  logic                    desc_frame,
  input  logic [SEQ_WIDTH-1:0]    desc_seq,
  input  logic [LANE_WIDTH-1:0]   desc_lane,
  input  logic [OFFSET_WIDTH-1:0] desc_offset,
  input  logic [COUNT_WIDTH-1:0]  desc_count,
  input  logic                    present,
  input  logic [COUNT_WIDTH-1:0]  base,
  input  logic [COUNT_WIDTH-1:0]  write_count_next,
  input  logic [3:0]              lock_count,
  input  logic [3:0]              unlock_misses,
  input  logic [SEQ_WIDTH-1:0]    event_seq,
  input  logic [SEQ_WIDTH-1:0]    lead_seq,
  output logic                    locked,
  output logic [COUNT_WIDTH-1:0]  origin,
  output logic [COUNT_WIDTH-1:0]  position,
  output logic [SEQ_WIDTH-1:0]    expected_seq,
  output logic [OFFSET_WIDTH-1:0] offset,
  output logic                    lock_loss,
  output logic                    claim_valid,
  output logic                    claim_frame,
  output logic [LANE_WIDTH-1:0]   claim_lane,
  output logic                    claim_first,
  output logic                    lead_valid,
  output logic                    lead_frame,
  output logic [LANE_WIDTH-1:0]   lead_lane,
  output logic                    lead_first
);

  typedef enum logic [1:0] {
    HUNT,
    VERIFY,
    LOCKED
  } lock_state_t;

  // one remembered token per sequence parity
  typedef struct packed {
    logic                  valid;
    logic                  first;
    logic                  tag;
    logic                  frame;
    logic [LANE_WIDTH-1:0] lane;
  } claim_t;

  localparam int BLOCK_BITS = $clog2(BLOCK_WORDS);

  lock_state_t state;
  logic present_half;
  logic [COUNT_WIDTH-1:0] base_half;
  logic [3:0] tally;
  logic [4:0] tally_next;
  logic [COUNT_WIDTH-1:0] expected_push;
  logic [COUNT_WIDTH-1:0] distance;
  logic match;
  logic hit;
  logic restart;
  logic passed;
  logic miss;
  logic direct_lock;
  claim_t [1:0] claim_table;
  claim_t token_claim;
  claim_t stored;
  logic claim_now;
  claim_t lead_stored;
  logic lead_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_half <= 1'b0;
    end else begin
      present_half <= present;
    end
  end

  // The base is taken into clk_half before its adders, so that they get the
  // whole clk_half cycle. It is set a few cycles after readmission, long before
  // the lane's first token arrives here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_half <= '0;
    end else begin
      base_half <= base;
    end
  end

  // expected block start in common words, and as a push index
  // expected_push trails a state change by one cycle, well inside the
  // 64 words to the lane's next token.
  assign position = origin + {expected_seq, {BLOCK_BITS{1'b0}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_push <= '0;
    end else begin
      expected_push <= position - base_half;
    end
  end

  // token against expectation
  assign match = desc_count == expected_push && desc_seq == expected_seq && desc_offset == offset;
  assign hit = desc_valid && present_half && state != HUNT && match;
  assign restart = desc_valid && present_half && (state == HUNT || (state == VERIFY && !match));

  // a locked lane misses once the write count is 8 words past the expected start
  assign distance = write_count_next - position - COUNT_WIDTH'(8);
  assign passed = !distance[COUNT_WIDTH-1];
  assign miss = state == LOCKED && present_half && passed && !hit;

  assign tally_next = {1'b0, tally} + 5'd1;
  assign direct_lock = lock_count <= 4'd1;

  assign token_claim = '{valid: 1'b1, first: restart, tag: desc_seq[1], frame: desc_frame, lane: desc_lane};

  // lock state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      tally <= '0;
      origin <= '0;
      expected_seq <= '0;
      offset <= '0;
      lock_loss <= 1'b0;
      claim_table <= '0;
    end else begin
      lock_loss <= 1'b0;
      if (!present_half) begin
        state <= HUNT;
        tally <= '0;
      end else if (restart) begin
        state <= direct_lock ? LOCKED : VERIFY;
        tally <= direct_lock ? 4'd0 : 4'd1;
        origin <= base_half + desc_count - {desc_seq, {BLOCK_BITS{1'b0}}};
        expected_seq <= desc_seq + 1'b1;
        offset <= desc_offset;
        claim_table[desc_seq[0]] <= token_claim;
        claim_table[!desc_seq[0]].valid <= 1'b0;
      end else if (hit) begin
        expected_seq <= expected_seq + 1'b1;
        claim_table[desc_seq[0]] <= token_claim;
        if (state == VERIFY && tally_next >= {1'b0, lock_count}) begin
          state <= LOCKED;
          tally <= '0;
        end else if (state == VERIFY) begin
          tally <= tally_next[3:0];
        end else begin
          tally <= '0;
        end
      end else if (miss) begin
        expected_seq <= expected_seq + 1'b1;
        claim_table[expected_seq[0]].valid <= 1'b0;
        if (tally_next >= {1'b0, unlock_misses}) begin
          state <= HUNT;
          tally <= '0;
          lock_loss <= 1'b1;
        end else begin
          tally <= tally_next[3:0];
        end
      end
    end
  end

  assign locked = state == LOCKED && present_half;

  // claim for the block that the tracker decides on now
  // A stored entry of the same parity but two blocks older carries the other tag.
  assign claim_now = hit && desc_seq == event_seq;
  assign stored = claim_table[event_seq[0]];
  assign claim_valid = claim_now || (stored.valid && stored.tag == event_seq[1]);
  assign claim_frame = claim_now ? desc_frame : stored.frame;
  assign claim_lane = claim_now ? desc_lane : stored.lane;

  // The block of a restart token was shifted before its offset arrived, so
  // the lane sits out that block's decision.
  assign claim_first = !claim_now && stored.valid && stored.tag == event_seq[1] && stored.first;

  // claim for a frame start that a switch one word later shares the edge with
  assign lead_now = hit && desc_seq == lead_seq;
  assign lead_stored = claim_table[lead_seq[0]];
  assign lead_valid = lead_now || (lead_stored.valid && lead_stored.tag == lead_seq[1]);
  assign lead_frame = lead_now ? desc_frame : lead_stored.frame;
  assign lead_lane = lead_now ? desc_lane : lead_stored.lane;
  assign lead_first = !lead_now && lead_stored.valid && lead_stored.tag == lead_seq[1] && lead_stored.first;

endmodule
