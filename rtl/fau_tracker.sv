module fau_tracker
  import fau_pkg::*;
#(
  parameter int SKEW_WIDTH = 7,
  parameter int BLOCK_BITS = $clog2(BLOCK_WORDS)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LANES-1:0]                      desc_valid,
  input  logic [LANES-1:0]                      desc_frame,
  input  logic [LANES-1:0][SEQ_WIDTH-1:0]       desc_seq,
  input  logic [LANES-1:0][LANE_WIDTH-1:0]      desc_lane,
  input  logic [LANES-1:0][OFFSET_WIDTH-1:0]    desc_offset,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]     desc_count,
  input  logic [LANES-1:0]                      present,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]     base,
  input  logic [COUNT_WIDTH-1:0]                write_count_next,
  input  logic [3:0]                            cfg_lock_count,
  input  logic [3:0]                            cfg_unlock_misses,
  output logic [LANES-1:0]                      locked,
  output logic [LANES-1:0][OFFSET_WIDTH-1:0]    offset,
  output logic [LANES-1:0]                      lock_loss,
  output logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew,
  output logic                                  target_follow,
  output logic                                  switch_armed,
  output logic [COUNT_WIDTH-1:0]                switch_count,
  output logic [LANES-1:0][SKEW_WIDTH-1:0]      switch_skew,
  output logic [SKEW_WIDTH:0]                   switch_shift,
  output logic [BLOCK_BITS-1:0]                 switch_phase,
  output logic                                  event_toggle,
  output logic [COUNT_WIDTH-1:0]                event_count,
  output logic                                  event_frame,
  output logic                                  event_known,
  output logic                                  event_good,
  output logic                                  event_tokenless,
  output logic [LANES-1:0][LANES-1:0]           event_select,
  output logic                                  event_lead,
  output logic                                  event_lead_frame,
  output logic                                  event_lead_known,
  output logic                                  event_lead_tokenless,
  output logic [LANES-1:0][LANES-1:0]           event_lead_select
);

  localparam logic [COUNT_WIDTH-1:0] ARM_MARGIN = COUNT_WIDTH'(4);
  localparam logic [COUNT_WIDTH-1:0] SHIFT_LIMIT = COUNT_WIDTH'((1 << SKEW_WIDTH) - 1);

  logic [LANES-1:0][COUNT_WIDTH-1:0] origin;
  logic [LANES-1:0][COUNT_WIDTH-1:0] position;
  logic [LANES-1:0][SEQ_WIDTH-1:0] expected_seq;
  logic [LANES-1:0] claim_valid;
  logic [LANES-1:0] claim_frame;
  logic [LANES-1:0][LANE_WIDTH-1:0] claim_lane;
  logic [LANES-1:0] claim_first;
  logic [LANES-1:0] settled;
  logic [LANES-1:0] lead_valid;
  logic [LANES-1:0] lead_frame;
  logic [LANES-1:0][LANE_WIDTH-1:0] lead_lane;
  logic [LANES-1:0] lead_first;

  logic target_valid;
  logic [COUNT_WIDTH-1:0] target_origin;
  logic [COUNT_WIDTH-1:0] target_position;
  logic [SEQ_WIDTH-1:0] target_seq;
  logic [LANES-1:0] target_set;

  logic reference_valid;
  logic [COUNT_WIDTH-1:0] reference_origin;
  logic [SEQ_WIDTH-1:0] reference_seq;
  logic [COUNT_WIDTH-1:0] reference_position;
  logic [SEQ_WIDTH-1:0] switch_seq;
  logic [COUNT_WIDTH-1:0] switch_origin;
  logic [LANES-1:0] switch_set;
  logic [LANES-1:0] commit_set;

  logic trigger_due;
  logic switch_due;
  logic switch_fire;
  logic trigger_fire;
  logic event_fire;
  logic [SEQ_WIDTH-1:0] event_seq;
  logic [COUNT_WIDTH-1:0] event_position;
  logic target_same;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] heard;
  logic [LANES-1:0][LANES-1:0] select;
  logic known;
  logic frame;
  logic tokenless;
  logic good;
  logic [COUNT_WIDTH-1:0] switch_gap;
  logic lead_fire;
  logic [LANES-1:0] lead_candidate;
  logic [LANES-1:0] lead_heard;
  logic [LANES-1:0][LANES-1:0] lead_select;
  logic lead_known;

  logic [COUNT_WIDTH-1:0] reference_distance;
  logic [COUNT_WIDTH-1:0] switch_distance;
  logic [COUNT_WIDTH-1:0] lead;
  logic [COUNT_WIDTH-1:0] shift;
  logic [SKEW_WIDTH:0] shift_words;
  logic needs_switch;
  logic arm;

  // per-lane lock state machines
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fau_tracker_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .desc_valid       (desc_valid[i]),
      .desc_frame       (desc_frame[i]),
      .desc_seq         (desc_seq[i]),
      .desc_lane        (desc_lane[i]),
      .desc_offset      (desc_offset[i]),
      .desc_count       (desc_count[i]),
      .present          (present[i]),
      .base             (base[i]),
      .write_count_next (write_count_next),
      .lock_count       (cfg_lock_count),
      .unlock_misses    (cfg_unlock_misses),
      .event_seq        (event_seq),
      .lead_seq         (reference_seq),
      .locked           (locked[i]),
      .origin           (origin[i]),
      .position         (position[i]),
      .expected_seq     (expected_seq[i]),
      .offset           (offset[i]),
      .lock_loss        (lock_loss[i]),
      .claim_valid      (claim_valid[i]),
      .claim_frame      (claim_frame[i]),
      .claim_lane       (claim_lane[i]),
      .claim_first      (claim_first[i]),
      .lead_valid       (lead_valid[i]),
      .lead_frame       (lead_frame[i]),
      .lead_lane        (lead_lane[i]),
      .lead_first       (lead_first[i])
    );
  end

  // latest locked lane and the skews it implies
  fau_tracker_target #(
    .SKEW_WIDTH (SKEW_WIDTH)
  ) u_target (
    .clk             (clk),
    .rst_n           (rst_n),
    .locked          (locked),
    .origin          (origin),
    .position        (position),
    .expected_seq    (expected_seq),
    .target_valid    (target_valid),
    .target_origin   (target_origin),
    .target_position (target_position),
    .target_seq      (target_seq),
    .target_set      (target_set),
    .target_skew     (target_skew)
  );

  // block events of the reference alignment
  // A due flag is taken one cycle ahead from the next write count, so that the
  // event falls on the clk_half edge that also takes the latest lane's token.
  assign reference_position = reference_origin + {reference_seq, {BLOCK_BITS{1'b0}}};
  assign reference_distance = write_count_next - reference_position;
  assign switch_distance = write_count_next - switch_count;

  assign switch_fire = switch_due && switch_armed;
  assign trigger_fire = trigger_due && reference_valid && !switch_fire;
  assign event_fire = switch_fire || trigger_fire;
  assign event_seq = switch_fire ? switch_seq : reference_seq;
  assign event_position = switch_fire ? switch_count : reference_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_due <= 1'b0;
      switch_due <= 1'b0;
    end else begin
      trigger_due <= reference_valid && !event_fire && !reference_distance[COUNT_WIDTH-1];
      switch_due <= switch_armed && !switch_fire && !switch_distance[COUNT_WIDTH-1];
    end
  end

  // lanes that take part in the decision
  // New lanes join only while the reference is the target's latest lane and
  // no switch waits, because only then are their read delays already in force.
  assign target_same = target_valid && reference_valid && target_origin == reference_origin;
  assign target_follow = !switch_armed && target_same;

  assign settled = locked & ~claim_first;

  always_comb begin
    if (switch_fire) begin
      candidate = switch_set & settled;
    end else if (target_follow) begin
      candidate = target_set & settled;
    end else begin
      candidate = commit_set & settled;
    end
  end

  fau_tracker_order u_order (
    .candidate   (candidate),
    .claim_valid (claim_valid),
    .claim_lane  (claim_lane),
    .select      (select),
    .known       (known)
  );

  assign heard = candidate & claim_valid;
  assign frame = |(heard & claim_frame);
  assign tokenless = |candidate && heard == '0;
  assign good = known && (switch_fire || target_follow);

  // frame start one word ahead of a switch
  // Both fall on one clk_half edge, and the switch takes the main decision, so
  // the reference's own frame start rides along for the word before it.
  assign switch_gap = switch_count - reference_position;
  assign lead_fire = switch_fire && trigger_due && reference_valid && switch_gap == COUNT_WIDTH'(1);
  assign lead_candidate = commit_set & locked & ~lead_first;

  fau_tracker_order u_lead_order (
    .candidate   (lead_candidate),
    .claim_valid (lead_valid),
    .claim_lane  (lead_lane),
    .select      (lead_select),
    .known       (lead_known)
  );

  assign lead_heard = lead_candidate & lead_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lead <= 1'b0;
      event_lead_frame <= 1'b0;
      event_lead_known <= 1'b0;
      event_lead_tokenless <= 1'b0;
      event_lead_select <= '0;
    end else if (event_fire) begin
      event_lead <= lead_fire;
      event_lead_frame <= |(lead_heard & lead_frame);
      event_lead_known <= lead_known;
      event_lead_tokenless <= |lead_candidate && lead_heard == '0;
      event_lead_select <= lead_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= 1'b0;
      event_count <= '0;
      event_frame <= 1'b0;
      event_known <= 1'b0;
      event_good <= 1'b0;
      event_tokenless <= 1'b0;
      event_select <= '0;
    end else if (event_fire) begin
      event_toggle <= !event_toggle;
      event_count <= event_position;
      event_frame <= frame;
      event_known <= known;
      event_good <= good;
      event_tokenless <= tokenless;
      event_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_set <= '0;
    end else if (event_fire && frame && known) begin
      commit_set <= candidate;
    end else begin
      commit_set <= commit_set & locked;
    end
  end

  // switch to a new latest lane at its next block start
  assign lead = target_position - write_count_next;
  assign needs_switch = target_valid && (!reference_valid || target_origin != reference_origin);
  assign arm = !switch_armed && needs_switch && !lead[COUNT_WIDTH-1] && lead >= ARM_MARGIN;

  assign shift = target_origin - reference_origin;

  // how far the reads move back, clamped to the window
  always_comb begin
    if (!reference_valid) begin
      shift_words = '0;
    end else if (!shift[COUNT_WIDTH-1] && shift > SHIFT_LIMIT) begin
      shift_words = (SKEW_WIDTH+1)'(SHIFT_LIMIT);
    end else if (shift[COUNT_WIDTH-1] && -shift > SHIFT_LIMIT) begin
      shift_words = -(SKEW_WIDTH+1)'(SHIFT_LIMIT);
    end else begin
      shift_words = shift[SKEW_WIDTH:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      reference_origin <= '0;
      reference_seq <= '0;
      switch_armed <= 1'b0;
      switch_count <= '0;
      switch_seq <= '0;
      switch_origin <= '0;
      switch_set <= '0;
      switch_skew <= '0;
      switch_shift <= '0;
    end else if (switch_fire) begin
      reference_valid <= 1'b1;
      reference_origin <= switch_origin;
      reference_seq <= switch_seq + 1'b1;
      switch_armed <= 1'b0;
    end else begin
      if (trigger_fire) begin
        reference_seq <= reference_seq + 1'b1;
      end
      if (locked == '0 && !switch_armed) begin
        reference_valid <= 1'b0;
      end
      if (arm) begin
        switch_armed <= 1'b1;
        switch_count <= target_position;
        switch_seq <= target_seq;
        switch_origin <= target_origin;
        switch_set <= target_set;
        switch_skew <= target_skew;
        switch_shift <= shift_words;
      end
    end
  end

  assign switch_phase = switch_origin[BLOCK_BITS-1:0];

endmodule
