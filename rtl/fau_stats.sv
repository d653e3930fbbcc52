module fau_stats
  import fau_pkg::*;
(
  input  logic         clk_qtr,
  input  logic         rst_qtr_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic [7:0]   lane_present,
  input  logic [7:0]   lane_locked,
  input  logic [7:0]   lane_aligned,
  input  logic         fec_aligned,
  input  logic         order_known,
  input  logic [23:0]  lane_offset,
  input  logic [23:0]  lane_logical,
  input  logic [55:0]  lane_read_delay,
  input  logic [7:0]   pilot_lock,
  input  logic [47:0]  pilot_phase,
  input  logic [7:0]   lock_loss,
  input  logic [7:0]   desc_drop,
  input  logic [7:0]   ef_overflow,
  input  logic [7:0]   pilot_error,
  input  logic [3:0]   config_lock_count,
  input  logic [3:0]   config_unlock_misses,
  input  logic [15:0]  config_pilot_symbol,
  input  logic [7:0]   config_pilot_threshold,
  input  logic [7:0]   config_lane_enable,
  input  logic         transfer_strobe,
  input  logic         snapshot_strobe,
  output logic [3:0]   cfg_lock_count,
  output logic [3:0]   cfg_unlock_misses,
  output logic [15:0]  cfg_pilot_symbol,
  output logic [7:0]   cfg_pilot_threshold,
  output logic [7:0]   cfg_lane_enable,
  output logic         core_in_reset,
  output logic [7:0]   snapshot_present,
  output logic [7:0]   snapshot_locked,
  output logic [7:0]   snapshot_aligned,
  output logic         snapshot_fec_aligned,
  output logic         snapshot_order_known,
  output logic [23:0]  snapshot_offset,
  output logic [23:0]  snapshot_logical,
  output logic [55:0]  snapshot_read_delay,
  output logic [7:0]   snapshot_pilot_lock,
  output logic [47:0]  snapshot_pilot_phase,
  output logic [511:0] snapshot_counts
);

  localparam int COUNTERS = 32;

  logic quarter_toggle;
  logic core_toggle;
  logic core_taken;
  logic [15:0] core_events;
  logic [15:0] core_fresh;
  logic [15:0] core_held;
  logic half_toggle;
  logic half_taken;
  logic [15:0] half_events;
  logic [15:0] half_fresh;
  logic [15:0] half_held;
  logic [COUNTERS-1:0] taken;
  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0][15:0] count_snapshot;

  // clk_qtr edge marker and core reset status
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      quarter_toggle <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      quarter_toggle <= ~quarter_toggle;
      core_in_reset <= 1'b0;
    end
  end

  // core events held until clk_qtr takes them
  // A toggle that differs from its copy marks the first core cycle after a clk_qtr
  // edge. Events held before that edge are dropped then, while an event that
  // arrived at the edge itself is kept through core_fresh.
  assign core_events = {pilot_error, ef_overflow};
  assign core_taken = quarter_toggle ^ core_toggle;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_toggle <= 1'b0;
      core_fresh <= '0;
      core_held <= '0;
    end else begin
      core_toggle <= quarter_toggle;
      core_fresh <= core_events;
      if (core_taken) begin
        core_held <= core_events | core_fresh;
      end else begin
        core_held <= core_held | core_events;
      end
    end
  end

  // half-rate events, same scheme
  assign half_events = {desc_drop, lock_loss};
  assign half_taken = quarter_toggle ^ half_toggle;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      half_toggle <= 1'b0;
      half_fresh <= '0;
      half_held <= '0;
    end else begin
      half_toggle <= quarter_toggle;
      half_fresh <= half_events;
      if (half_taken) begin
        half_held <= half_events | half_fresh;
      end else begin
        half_held <= half_held | half_events;
      end
    end
  end

  // counters: lock loss, descriptor drop, overflow, pilot error, eight lanes each
  assign taken = {core_held, half_held};

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      count <= '0;
      count_snapshot <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (snapshot_strobe) begin
          count_snapshot[index] <= count[index];
          count[index] <= {15'd0, taken[index]};
        end else if (taken[index] && count[index] != 16'hFFFF) begin
          count[index] <= count[index] + 16'd1;
        end
      end
    end
  end

  assign snapshot_counts = count_snapshot;

  // status snapshot
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      snapshot_present <= '0;
      snapshot_locked <= '0;
      snapshot_aligned <= '0;
      snapshot_fec_aligned <= 1'b0;
      snapshot_order_known <= 1'b0;
      snapshot_offset <= '0;
      snapshot_logical <= '0;
      snapshot_read_delay <= '0;
      snapshot_pilot_lock <= '0;
      snapshot_pilot_phase <= '0;
    end else if (snapshot_strobe) begin
      snapshot_present <= lane_present;
      snapshot_locked <= lane_locked;
      snapshot_aligned <= lane_aligned;
      snapshot_fec_aligned <= fec_aligned;
      snapshot_order_known <= order_known;
      snapshot_offset <= lane_offset;
      snapshot_logical <= lane_logical;
      snapshot_read_delay <= lane_read_delay;
      snapshot_pilot_lock <= pilot_lock;
      snapshot_pilot_phase <= pilot_phase;
    end
  end

  // configuration shadows
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      cfg_lock_count <= 4'd2;
      cfg_unlock_misses <= 4'd4;
      cfg_pilot_symbol <= PILOT_SYMBOL_DEFAULT;
      cfg_pilot_threshold <= PILOT_THRESHOLD_DEFAULT;
      cfg_lane_enable <= 8'hFF;
    end else if (transfer_strobe) begin
      cfg_lock_count <= config_lock_count;
      cfg_unlock_misses <= config_unlock_misses;
      cfg_pilot_symbol <= config_pilot_symbol;
      cfg_pilot_threshold <= config_pilot_threshold;
      cfg_lane_enable <= config_lane_enable;
    end
  end

endmodule
