module fau_lane
  import fau_pkg::*;
#(
  parameter int EF_DEPTH = 12
) (
  input  logic                    clk_core,
  input  logic                    clk_half,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic [WORD_WIDTH-1:0]   lane_data,
  input  logic                    lane_valid,
  input  logic                    lane_fault,
  output logic                    ef_push,
  output logic                    ef_fault,
  input  logic                    ef_pop,
  input  logic                    ef_flush,
  output logic                    ef_overflow,
  output logic                    ef_underrun,
  output logic [WORD_WIDTH-1:0]   sym_data,
  input  logic [OFFSET_WIDTH-1:0] offset_value,
  output logic                    desc_valid,
  output logic                    desc_frame,
  output logic [SEQ_WIDTH-1:0]    desc_seq,
  output logic [LANE_WIDTH-1:0]   desc_lane,
  output logic [OFFSET_WIDTH-1:0] desc_offset,
  output logic [COUNT_WIDTH-1:0]  desc_count,
  output logic                    desc_drop,
  output logic [PHASE_WIDTH-1:0]  pilot_phase,
  output logic                    pilot_lock,
  output logic                    pilot_error,
  input  logic [SYMBOL_WIDTH-1:0] cfg_pilot_symbol,
  input  logic [SCORE_WIDTH-1:0]  cfg_pilot_threshold
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // input register
  logic [WORD_WIDTH-1:0] input_data;
  logic input_valid;
  logic input_fault;

  always_ff @(posedge clk_core) begin
    input_data <= lane_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_fault <= 1'b0;
    end else begin
      input_valid <= lane_valid;
      input_fault <= lane_fault;
    end
  end

  assign ef_push = input_valid;
  assign ef_fault = input_fault;

  // elastic fifo and shifter
  logic [WORD_WIDTH-1:0] head_data;
  logic head_valid;

  fau_elastic_fifo #(
    .DEPTH(EF_DEPTH)
  ) u_fifo (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .flush      (ef_flush),
    .push       (input_valid),
    .push_data  (input_data),
    .pop        (ef_pop),
    .head_data  (head_data),
    .head_valid (head_valid),
    .overflow   (ef_overflow),
    .underrun   (ef_underrun)
  );

  fau_shifter u_shifter (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .flush      (ef_flush),
    .pop        (ef_pop),
    .head_data  (head_data),
    .head_valid (head_valid),
    .offset     (offset_value),
    .out_data   (sym_data)
  );

  // marker search and token check
  logic [TOKEN_WIDTH-1:0] token;
  logic [OFFSET_WIDTH-1:0] token_offset;
  logic [COUNT_WIDTH-1:0] token_count;
  logic token_new;
  logic pair_valid;
  logic [WORD_WIDTH-1:0] previous_data;
  logic [2:0] previous_index;
  logic [SYMBOLS_PER_WORD-1:0] match;

  fau_marker_search u_search (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .flush          (ef_flush),
    .in_valid       (input_valid),
    .in_data        (input_data),
    .token          (token),
    .token_offset   (token_offset),
    .token_count    (token_count),
    .token_new      (token_new),
    .pair_valid     (pair_valid),
    .previous_data  (previous_data),
    .previous_index (previous_index),
    .match          (match)
  );

  fau_desc_check u_check (
    .clk          (clk_half),
    .rst_n        (rst_n),
    .token        (token),
    .token_offset (token_offset),
    .token_count  (token_count),
    .token_new    (token_new),
    .desc_valid   (desc_valid),
    .desc_frame   (desc_frame),
    .desc_seq     (desc_seq),
    .desc_lane    (desc_lane),
    .desc_offset  (desc_offset),
    .desc_count   (desc_count),
    .desc_drop    (desc_drop)
  );

  // pilot correlator
  fau_pilot_corr u_pilot (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .flush          (ef_flush),
    .word_valid     (pair_valid),
    .word_data      (previous_data),
    .word_index     (previous_index),
    .match          (match),
    .pilot_symbol   (cfg_pilot_symbol),
    .lock_threshold (cfg_pilot_threshold),
    .phase          (pilot_phase),
    .lock           (pilot_lock),
    .error          (pilot_error)
  );

endmodule
