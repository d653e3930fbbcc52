module fau_tracker_target
  import fau_pkg::*;
#(
  parameter int SKEW_WIDTH = 7,
  parameter int MAX_SKEW = 125
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LANES-1:0]                      locked,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]     origin,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]     position,
  input  logic [LANES-1:0][SEQ_WIDTH-1:0]       expected_seq,
  output logic                                  target_valid,
  output logic [COUNT_WIDTH-1:0]                target_origin,
  output logic [COUNT_WIDTH-1:0]                target_position,
  output logic [SEQ_WIDTH-1:0]                  target_seq,
  output logic [LANES-1:0]                      target_set,
  output logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew
);

  localparam int INDEX_WIDTH = $clog2(LANES);

  typedef struct packed {
    logic                   valid;
    logic [INDEX_WIDTH-1:0] index;
    logic [COUNT_WIDTH-1:0] origin;
  } entrant_t;

  entrant_t [LANES-1:0] round_one;
  entrant_t [LANES/2-1:0] round_two;
  entrant_t [LANES/4-1:0] round_three;
  entrant_t [LANES/4-1:0] finalists;
  entrant_t winner;
  entrant_t latest;
  logic [LANES-1:0][COUNT_WIDTH-1:0] skew_full;
  logic [LANES-1:0] aligned;

  // the later of two locked lanes, by signed origin difference
  function automatic entrant_t later(input entrant_t first, input entrant_t second);
    logic [COUNT_WIDTH-1:0] difference;
    difference = second.origin - first.origin;
    if (second.valid && (!first.valid || (!difference[COUNT_WIDTH-1] && difference != '0))) begin
      return second;
    end
    return first;
  endfunction

  // latest locked lane, in two steps
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      round_one[i] = '{valid: locked[i], index: INDEX_WIDTH'(i), origin: origin[i]};
    end
    for (int i = 0; i < LANES / 2; i++) begin
      round_two[i] = later(round_one[2*i], round_one[2*i+1]);
    end
    for (int i = 0; i < LANES / 4; i++) begin
      round_three[i] = later(round_two[2*i], round_two[2*i+1]);
    end
  end

  assign winner = later(finalists[0], finalists[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finalists <= '0;
      latest <= '0;
    end else begin
      finalists <= round_three;
      latest <= winner;
    end
  end

  // skews against the latest lane, refused above the window
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      skew_full[i] = latest.origin - origin[i];
      aligned[i] = locked[i] && latest.valid && skew_full[i] <= COUNT_WIDTH'(MAX_SKEW);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_origin <= '0;
      target_position <= '0;
      target_seq <= '0;
      target_set <= '0;
      target_skew <= '0;
    end else begin
      target_valid <= latest.valid && locked[latest.index];
      target_origin <= latest.origin;
      target_position <= position[latest.index];
      target_seq <= expected_seq[latest.index];
      target_set <= aligned;
      for (int i = 0; i < LANES; i++) begin
        target_skew[i] <= aligned[i] ? skew_full[i][SKEW_WIDTH-1:0] : '0;
      end
    end
  end

endmodule
