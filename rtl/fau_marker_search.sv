module fau_marker_search
  import fau_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic                        in_valid,
  input  logic [WORD_WIDTH-1:0]       in_data,
  output logic [TOKEN_WIDTH-1:0]      token,
  output logic [OFFSET_WIDTH-1:0]     token_offset,
  output logic [COUNT_WIDTH-1:0]      token_count,
  output logic                        token_new,
  output logic                        pair_valid,
  output logic [WORD_WIDTH-1:0]       previous_data,
  output logic [2:0]                  previous_index,
  output logic [SYMBOLS_PER_WORD-1:0] match
);

  logic previous_pushed;
  logic [COUNT_WIDTH-1:0] push_count;
  logic [COUNT_WIDTH-1:0] previous_count;
  logic [2*WORD_WIDTH-1:0] window;
  logic found;
  logic [OFFSET_WIDTH-1:0] found_offset;
  logic [TOKEN_WIDTH-1:0] found_token;
  logic new_first;
  logic new_second;

  // push index and previous word
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      push_count <= '0;
    end else if (in_valid) begin
      push_count <= push_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_count <= push_count;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      previous_pushed <= 1'b0;
    end else if (in_valid) begin
      previous_pushed <= 1'b1;
    end
  end

  // flush is left out of the pair qualifier: every register that a match
  // or a pair can set is cleared by the flush in the same cycle
  assign pair_valid = in_valid && previous_pushed;
  assign previous_index = previous_count[2:0];
  assign window = {in_data, previous_data};

  // sync compare at every offset
  always_comb begin
    for (int o = 0; o < SYMBOLS_PER_WORD; o++) begin
      match[o] = pair_valid && (window[o*SYMBOL_WIDTH +: SYNC_WIDTH] == SYNC_WORD);
    end
  end

  // lowest offset wins
  always_comb begin
    found = 1'b0;
    found_offset = '0;
    found_token = window[SYNC_WIDTH +: TOKEN_WIDTH];
    for (int o = SYMBOLS_PER_WORD - 1; o >= 0; o--) begin
      if (match[o]) begin
        found = 1'b1;
        found_offset = OFFSET_WIDTH'(o);
        found_token = window[o*SYMBOL_WIDTH + SYNC_WIDTH +: TOKEN_WIDTH];
      end
    end
  end

  // token register
  always_ff @(posedge clk) begin
    if (found) begin
      token <= found_token;
      token_offset <= found_offset;
      token_count <= previous_count;
    end
  end

  // new flag held for two core cycles so one clk_half edge sees it
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      new_first <= 1'b0;
      new_second <= 1'b0;
    end else begin
      new_first <= found;
      new_second <= new_first && !found;
    end
  end

  assign token_new = new_first || new_second;

endmodule
