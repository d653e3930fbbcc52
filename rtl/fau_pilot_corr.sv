module fau_pilot_corr
  import fau_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic                        word_valid,
  input  logic [WORD_WIDTH-1:0]       word_data,
  input  logic [2:0]                  word_index,
  input  logic [SYMBOLS_PER_WORD-1:0] match,
  input  logic [SYMBOL_WIDTH-1:0]     pilot_symbol,
  input  logic [SCORE_WIDTH-1:0]      lock_threshold,
  output logic [PHASE_WIDTH-1:0]      phase,
  output logic                        lock,
  output logic                        error
);

  localparam int SYMBOLS = SYMBOLS_PER_WORD;
  localparam int ROWS = PILOT_PERIOD / SYMBOLS_PER_WORD;

  // marker symbols, spilling up to three into the next word
  logic [SYMBOLS+2:0] match_wide;
  logic [SYMBOLS+2:0] covered;
  logic [2:0] spill;
  logic [SYMBOLS-1:0] excluded;

  assign match_wide = {3'b000, match};
  assign covered = match_wide | (match_wide << 1) | (match_wide << 2) | (match_wide << 3);
  assign excluded = covered[SYMBOLS-1:0] | {{(SYMBOLS-3){1'b0}}, spill};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      spill <= '0;
    end else if (word_valid) begin
      spill <= covered[SYMBOLS +: 3];
    end
  end

  // symbol compare, row kept one-hot for the score update
  logic compare_valid;
  logic [2:0] compare_row;
  logic [ROWS-1:0] compare_select;
  logic [SYMBOLS-1:0] compare_include;
  logic [SYMBOLS-1:0] compare_equal;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      compare_valid <= 1'b0;
      compare_select <= '0;
    end else begin
      compare_valid <= word_valid;
      for (int r = 0; r < ROWS; r++) begin
        compare_select[r] <= word_valid && (word_index == 3'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      compare_row <= word_index;
      for (int k = 0; k < SYMBOLS; k++) begin
        compare_include[k] <= !excluded[k];
        compare_equal[k] <= (word_data[k*SYMBOL_WIDTH +: SYMBOL_WIDTH] == pilot_symbol);
      end
    end
  end

  // score update of one row
  logic [SCORE_WIDTH-1:0] score [ROWS][SYMBOLS];
  logic [SCORE_WIDTH-1:0] current [SYMBOLS];
  logic [SCORE_WIDTH-1:0] updated [SYMBOLS];

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      current[k] = '0;
      for (int r = 0; r < ROWS; r++) begin
        current[k] = current[k] | (score[r][k] & {SCORE_WIDTH{compare_select[r]}});
      end
      updated[k] = current[k] - (current[k] >> 3) + (compare_equal[k] ? SCORE_WIDTH'(16) : SCORE_WIDTH'(0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int k = 0; k < SYMBOLS; k++) begin
          score[r][k] <= '0;
        end
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        for (int k = 0; k < SYMBOLS; k++) begin
          if (compare_select[r] && compare_include[k]) begin
            score[r][k] <= updated[k];
          end
        end
      end
    end
  end

  logic update_valid;
  logic [2:0] update_row;
  logic [SYMBOLS-1:0] update_include;
  logic [SYMBOLS-1:0] update_miss;
  logic [SCORE_WIDTH-1:0] update_score [SYMBOLS];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_row <= compare_row;
      update_include <= compare_include;
      update_miss <= compare_include & ~compare_equal;
      for (int k = 0; k < SYMBOLS; k++) begin
        update_score[k] <= compare_include[k] ? updated[k] : current[k];
      end
    end
  end

  // best phase tracking
  logic [SCORE_WIDTH-1:0] tracked_score;
  logic tracked_in_row;
  logic [SCORE_WIDTH-1:0] reference;
  logic [SYMBOLS-1:0] above;
  logic [SYMBOLS-1:0] winner;
  logic switch_phase;
  logic [2:0] winner_index;
  logic [SCORE_WIDTH-1:0] winner_score;

  assign tracked_in_row = (update_row == phase[5:3]);
  assign reference = tracked_in_row ? update_score[phase[2:0]] : tracked_score;

  // highest score wins, ties to lowest index
  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      above[k] = update_include[k] && (update_score[k] > reference);
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      winner[k] = above[k];
      for (int j = 0; j < SYMBOLS; j++) begin
        if (j < k && update_include[j] && update_score[j] >= update_score[k]) begin
          winner[k] = 1'b0;
        end
        if (j > k && update_include[j] && update_score[j] > update_score[k]) begin
          winner[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    winner_score = '0;
    for (int k = 0; k < SYMBOLS; k++) begin
      if (winner[k]) begin
        winner_index = winner_index | 3'(k);
        winner_score = winner_score | update_score[k];
      end
    end
  end

  assign switch_phase = update_valid && (|above);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      phase <= '0;
      tracked_score <= '0;
    end else if (switch_phase) begin
      phase <= {update_row, winner_index};
      tracked_score <= winner_score;
    end else if (update_valid && tracked_in_row) begin
      tracked_score <= reference;
    end
  end

  // lock and error pulses
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lock <= 1'b0;
      error <= 1'b0;
    end else begin
      lock <= (tracked_score >= lock_threshold);
      error <= lock && update_valid && tracked_in_row && update_miss[phase[2:0]];
    end
  end

endmodule
