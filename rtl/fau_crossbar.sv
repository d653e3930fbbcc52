module fau_crossbar
  import fau_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  event_toggle,
  input  logic [COUNT_WIDTH-1:0]                event_count,
  input  logic                                  event_frame,
  input  logic                                  event_known,
  input  logic                                  event_good,
  input  logic                                  event_tokenless,
  input  logic [LANES-1:0][LANES-1:0]           event_select,
  input  logic                                  event_lead,
  input  logic                                  event_lead_frame,
  input  logic                                  event_lead_known,
  input  logic                                  event_lead_tokenless,
  input  logic [LANES-1:0][LANES-1:0]           event_lead_select,
  input  logic [LANES-1:0]                      lane_locked,
  input  logic [LANES-1:0]                      lane_present,
  input  logic                                  switch_done,
  input  logic                                  capture_valid,
  input  logic [COUNT_WIDTH-1:0]                capture_count,
  input  logic                                  capture_repeat,
  input  logic                                  data_valid,
  input  logic                                  data_repeat,
  input  logic                                  data_block,
  input  logic [LANES-1:0][WORD_WIDTH-1:0]      read_data,
  output logic [LANES*WORD_WIDTH-1:0]           fec_data,
  output logic                                  fec_valid,
  output logic                                  fec_block_start,
  output logic                                  fec_frame_start,
  output logic                                  fec_aligned,
  output logic [LANES-1:0]                      lane_enabled,
  output logic [LANES-1:0][LANE_WIDTH-1:0]      lane_logical,
  output logic                                  order_known
);

  logic event_seen;
  logic fresh;
  logic pending;
  logic [COUNT_WIDTH-1:0] pending_count;
  logic pending_frame;
  logic pending_known;
  logic pending_good;
  logic pending_tokenless;
  logic [LANES-1:0][LANES-1:0] pending_select;
  logic load;
  logic lead_pending;
  logic [COUNT_WIDTH-1:0] lead_count;
  logic lead_frame;
  logic lead_known;
  logic lead_tokenless;
  logic [LANES-1:0][LANES-1:0] lead_select;
  logic lead_load;
  logic take_lead;
  logic take_order;
  logic [LANES-1:0] live;
  logic [LANES-1:0][LANES-1:0] select;
  logic [LANES-1:0][LANES-1:0] select_next;
  logic [LANES-1:0] output_used;
  logic data_frame;
  logic aligned_ok;
  logic [LANES-1:0][WORD_WIDTH-1:0] crossed;

  // tracker decision, staged into clk_core
  assign fresh = event_toggle != event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      pending <= 1'b0;
      pending_count <= '0;
      pending_frame <= 1'b0;
      pending_known <= 1'b0;
      pending_good <= 1'b0;
      pending_tokenless <= 1'b0;
      pending_select <= '0;
    end else begin
      event_seen <= event_toggle;
      if (fresh) begin
        pending <= 1'b1;
        pending_count <= event_count;
        pending_frame <= event_frame;
        pending_known <= event_known;
        pending_good <= event_good;
        pending_tokenless <= event_tokenless;
        pending_select <= event_select;
      end else if (load) begin
        pending <= 1'b0;
      end
    end
  end

  // frame start one word ahead of the staged decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_pending <= 1'b0;
      lead_count <= '0;
      lead_frame <= 1'b0;
      lead_known <= 1'b0;
      lead_tokenless <= 1'b0;
      lead_select <= '0;
    end else if (fresh) begin
      lead_pending <= event_lead;
      lead_count <= event_count - 1'b1;
      lead_frame <= event_lead_frame;
      lead_known <= event_lead_known;
      lead_tokenless <= event_lead_tokenless;
      lead_select <= event_lead_select;
    end else if (lead_load) begin
      lead_pending <= 1'b0;
    end
  end

  // selects load with the block's first word into the read-data registers
  assign load = pending && capture_valid && capture_count == pending_count;
  assign take_order = load && pending_frame && pending_known;
  assign lead_load = lead_pending && capture_valid && capture_count == lead_count;
  assign take_lead = lead_load && lead_frame && lead_known;
  assign live = lane_locked & lane_present;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (take_order) begin
        select_next[k] = pending_select[k] & live;
      end else if (take_lead) begin
        select_next[k] = lead_select[k] & live;
      end else begin
        select_next[k] = select[k] & live;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      data_frame <= 1'b0;
      order_known <= 1'b0;
    end else begin
      select <= select_next;
      data_frame <= (load && pending_frame) || (lead_load && lead_frame);
      if (load && pending_frame) begin
        order_known <= pending_known;
      end else if (lead_load && lead_frame) begin
        order_known <= lead_known;
      end
    end
  end

  // alignment held from a good frame start on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_ok <= 1'b0;
    end else if (switch_done) begin
      aligned_ok <= 1'b0;
    end else if (load && pending_frame) begin
      aligned_ok <= pending_good && !capture_repeat;
    end else if (load && pending_tokenless) begin
      aligned_ok <= 1'b0;
    end else if (lead_load && (lead_frame || lead_tokenless)) begin
      aligned_ok <= 1'b0;
    end
  end

  // crossbar
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      crossed[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        crossed[k] = crossed[k] | ({WORD_WIDTH{select[k][i]}} & read_data[i]);
      end
      output_used[k] = |select[k];
    end
  end

  // east output registers
  always_ff @(posedge clk) begin
    fec_data <= crossed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
      fec_block_start <= 1'b0;
      fec_frame_start <= 1'b0;
      fec_aligned <= 1'b0;
    end else begin
      fec_valid <= data_valid && !data_repeat;
      fec_block_start <= data_valid && !data_repeat && data_block && output_used != '0;
      fec_frame_start <= data_valid && !data_repeat && data_frame && output_used != '0;
      fec_aligned <= aligned_ok && output_used == '1;
    end
  end

  // lanes in the order, for the read delays and the status
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_enabled[i] = 1'b0;
      lane_logical[i] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (select[k][i]) begin
          lane_enabled[i] = 1'b1;
          lane_logical[i] = LANE_WIDTH'(k);
        end
      end
    end
  end

endmodule
