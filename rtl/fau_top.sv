module fau_top
  import fau_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          scan_clk,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  // the top's own chains, scan_in[19:16], are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]                   scan_out,
  input  logic [LANES*WORD_WIDTH-1:0]   lane_data,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_fault,
  output logic [LANES*WORD_WIDTH-1:0]   fec_data,
  output logic                          fec_valid,
  output logic                          fec_block_start,
  output logic                          fec_frame_start,
  output logic                          fec_aligned,
  input  logic                          ahb_hsel,
  input  logic                          ahb_hwrite,
  input  logic                          ahb_hmastlock,
  input  logic                          ahb_hready,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp
);

  localparam int SKEW_WIDTH = 7;
  localparam int ADDRESS_WIDTH = 7;
  localparam int HALF = WORD_WIDTH / 2;
  localparam int BLOCK_BITS = $clog2(BLOCK_WORDS);

  logic clk_core_root;
  logic clk_half_root;
  logic clk_qtr_root;
  logic hclk_root;
  logic rst_core_n;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_hclk_n;
  logic [LANES-1:0] lane_rst_n;

  logic [LANES-1:0] ef_push;
  logic [LANES-1:0] ef_fault;
  logic [LANES-1:0] ef_overflow;
  logic [LANES-1:0] ef_underrun;
  logic [LANES-1:0][WORD_WIDTH-1:0] sym_data;
  logic [LANES-1:0] desc_valid;
  logic [LANES-1:0] desc_frame;
  logic [LANES-1:0][SEQ_WIDTH-1:0] desc_seq;
  logic [LANES-1:0][LANE_WIDTH-1:0] desc_lane;
  logic [LANES-1:0][OFFSET_WIDTH-1:0] desc_offset;
  logic [LANES-1:0][COUNT_WIDTH-1:0] desc_count;
  logic [LANES-1:0] desc_drop;
  logic [LANES-1:0][PHASE_WIDTH-1:0] pilot_phase;
  logic [LANES-1:0] pilot_lock;
  logic [LANES-1:0] pilot_error;

  logic pop;
  logic [LANES-1:0] lane_pop;
  logic [LANES-1:0] flush;
  logic [LANES-1:0] present;
  logic [LANES-1:0][COUNT_WIDTH-1:0] base;
  logic [LANES-1:0][OFFSET_WIDTH-1:0] offset_value;

  logic [LANES-1:0] locked;
  logic [LANES-1:0][OFFSET_WIDTH-1:0] offset;
  logic [LANES-1:0] lock_loss;
  logic [LANES-1:0][SKEW_WIDTH-1:0] target_skew;
  logic target_follow;
  logic switch_armed;
  logic [COUNT_WIDTH-1:0] switch_count;
  logic [LANES-1:0][SKEW_WIDTH-1:0] switch_skew;
  logic [SKEW_WIDTH:0] switch_shift;
  logic [BLOCK_BITS-1:0] switch_phase;
  logic event_toggle;
  logic [COUNT_WIDTH-1:0] event_count;
  logic event_frame;
  logic event_known;
  logic event_good;
  logic event_tokenless;
  logic [LANES-1:0][LANES-1:0] event_select;
  logic event_lead;
  logic event_lead_frame;
  logic event_lead_known;
  logic event_lead_tokenless;
  logic [LANES-1:0][LANES-1:0] event_lead_select;

  logic [COUNT_WIDTH-1:0] write_count_next;
  logic ram_write_enable;
  logic [ADDRESS_WIDTH-1:0] ram_write_address;
  logic [LANES-1:0] ram_read_enable;
  logic [LANES-1:0][ADDRESS_WIDTH-1:0] ram_read_address;
  logic [LANES-1:0][WORD_WIDTH-1:0] ram_read_data;
  logic [LANES-1:0][SKEW_WIDTH-1:0] read_delay;
  logic switch_done;
  logic capture_valid;
  logic [COUNT_WIDTH-1:0] capture_count;
  logic capture_repeat;
  logic data_valid;
  logic data_repeat;
  logic data_block;
  logic [LANES-1:0][WORD_WIDTH-1:0] read_data;
  logic [LANES-1:0] lane_enabled;
  logic [LANES-1:0][LANE_WIDTH-1:0] lane_logical;
  logic order_known;

  logic [3:0] cfg_lock_count;
  logic [3:0] cfg_unlock_misses;
  logic [SYMBOL_WIDTH-1:0] cfg_pilot_symbol;
  logic [SCORE_WIDTH-1:0] cfg_pilot_threshold;
  logic [LANES-1:0] cfg_lane_enable;

  // clocks and resets
  fau_clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .clk_core_root (clk_core_root),
    .clk_half_root (clk_half_root),
    .clk_qtr_root  (clk_qtr_root),
    .hclk_root     (hclk_root),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .rst_hclk_n    (rst_hclk_n),
    .lane_rst_n    (lane_rst_n)
  );

  // lane partitions
  fau_lane u_lane0 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .lane_data           (lane_data[127:0]),
    .lane_valid          (lane_valid[0]),
    .lane_fault          (lane_fault[0]),
    .ef_push             (ef_push[0]),
    .ef_fault            (ef_fault[0]),
    .ef_pop              (lane_pop[0]),
    .ef_flush            (flush[0]),
    .ef_overflow         (ef_overflow[0]),
    .ef_underrun         (ef_underrun[0]),
    .sym_data            (sym_data[0]),
    .offset_value        (offset_value[0]),
    .desc_valid          (desc_valid[0]),
    .desc_frame          (desc_frame[0]),
    .desc_seq            (desc_seq[0]),
    .desc_lane           (desc_lane[0]),
    .desc_offset         (desc_offset[0]),
    .desc_count          (desc_count[0]),
    .desc_drop           (desc_drop[0]),
    .pilot_phase         (pilot_phase[0]),
    .pilot_lock          (pilot_lock[0]),
    .pilot_error         (pilot_error[0]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  fau_lane u_lane1 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .lane_data           (lane_data[255:128]),
    .lane_valid          (lane_valid[1]),
    .lane_fault          (lane_fault[1]),
    .ef_push             (ef_push[1]),
    .ef_fault            (ef_fault[1]),
    .ef_pop              (lane_pop[1]),
    .ef_flush            (flush[1]),
    .ef_overflow         (ef_overflow[1]),
    .ef_underrun         (ef_underrun[1]),
    .sym_data            (sym_data[1]),
    .offset_value        (offset_value[1]),
    .desc_valid          (desc_valid[1]),
    .desc_frame          (desc_frame[1]),
    .desc_seq            (desc_seq[1]),
    .desc_lane           (desc_lane[1]),
    .desc_offset         (desc_offset[1]),
    .desc_count          (desc_count[1]),
    .desc_drop           (desc_drop[1]),
    .pilot_phase         (pilot_phase[1]),
    .pilot_lock          (pilot_lock[1]),
    .pilot_error         (pilot_error[1]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  fau_lane u_lane2 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .lane_data           (lane_data[383:256]),
    .lane_valid          (lane_valid[2]),
    .lane_fault          (lane_fault[2]),
    .ef_push             (ef_push[2]),
    .ef_fault            (ef_fault[2]),
    .ef_pop              (lane_pop[2]),
    .ef_flush            (flush[2]),
    .ef_overflow         (ef_overflow[2]),
    .ef_underrun         (ef_underrun[2]),
    .sym_data            (sym_data[2]),
    .offset_value        (offset_value[2]),
    .desc_valid          (desc_valid[2]),
    .desc_frame          (desc_frame[2]),
    .desc_seq            (desc_seq[2]),
    .desc_lane           (desc_lane[2]),
    .desc_offset         (desc_offset[2]),
    .desc_count          (desc_count[2]),
    .desc_drop           (desc_drop[2]),
    .pilot_phase         (pilot_phase[2]),
    .pilot_lock          (pilot_lock[2]),
    .pilot_error         (pilot_error[2]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  fau_lane u_lane3 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .lane_data           (lane_data[511:384]),
    .lane_valid          (lane_valid[3]),
    .lane_fault          (lane_fault[3]),
    .ef_push             (ef_push[3]),
    .ef_fault            (ef_fault[3]),
    .ef_pop              (lane_pop[3]),
    .ef_flush            (flush[3]),
    .ef_overflow         (ef_overflow[3]),
    .ef_underrun         (ef_underrun[3]),
    .sym_data            (sym_data[3]),
    .offset_value        (offset_value[3]),
    .desc_valid          (desc_valid[3]),
    .desc_frame          (desc_frame[3]),
    .desc_seq            (desc_seq[3]),
    .desc_lane           (desc_lane[3]),
    .desc_offset         (desc_offset[3]),
    .desc_count          (desc_count[3]),
    .desc_drop           (desc_drop[3]),
    .pilot_phase         (pilot_phase[3]),
    .pilot_lock          (pilot_lock[3]),
    .pilot_error         (pilot_error[3]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  fau_lane u_lane4 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:8]),
    .scan_out            (scan_out[9:8]),
    .lane_data           (lane_data[639:512]),
    .lane_valid          (lane_valid[4]),
    .lane_fault          (lane_fault[4]),
    .ef_push             (ef_push[4]),
    .ef_fault            (ef_fault[4]),
    .ef_pop              (lane_pop[4]),
    .ef_flush            (flush[4]),
    .ef_overflow         (ef_overflow[4]),
    .ef_underrun         (ef_underrun[4]),
    .sym_data            (sym_data[4]),
    .offset_value        (offset_value[4]),
    .desc_valid          (desc_valid[4]),
    .desc_frame          (desc_frame[4]),
    .desc_seq            (desc_seq[4]),
    .desc_lane           (desc_lane[4]),
    .desc_offset         (desc_offset[4]),
    .desc_count          (desc_count[4]),
    .desc_drop           (desc_drop[4]),
    .pilot_phase         (pilot_phase[4]),
    .pilot_lock          (pilot_lock[4]),
    .pilot_error         (pilot_error[4]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  fau_lane u_lane5 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:10]),
    .scan_out            (scan_out[11:10]),
    .lane_data           (lane_data[767:640]),
    .lane_valid          (lane_valid[5]),
    .lane_fault          (lane_fault[5]),
    .ef_push             (ef_push[5]),
    .ef_fault            (ef_fault[5]),
    .ef_pop              (lane_pop[5]),
    .ef_flush            (flush[5]),
    .ef_overflow         (ef_overflow[5]),
    .ef_underrun         (ef_underrun[5]),
    .sym_data            (sym_data[5]),
    .offset_value        (offset_value[5]),
    .desc_valid          (desc_valid[5]),
    .desc_frame          (desc_frame[5]),
    .desc_seq            (desc_seq[5]),
    .desc_lane           (desc_lane[5]),
    .desc_offset         (desc_offset[5]),
    .desc_count          (desc_count[5]),
    .desc_drop           (desc_drop[5]),
    .pilot_phase         (pilot_phase[5]),
    .pilot_lock          (pilot_lock[5]),
    .pilot_error         (pilot_error[5]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  fau_lane u_lane6 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[13:12]),
    .scan_out            (scan_out[13:12]),
    .lane_data           (lane_data[895:768]),
    .lane_valid          (lane_valid[6]),
    .lane_fault          (lane_fault[6]),
    .ef_push             (ef_push[6]),
    .ef_fault            (ef_fault[6]),
    .ef_pop              (lane_pop[6]),
    .ef_flush            (flush[6]),
    .ef_overflow         (ef_overflow[6]),
    .ef_underrun         (ef_underrun[6]),
    .sym_data            (sym_data[6]),
    .offset_value        (offset_value[6]),
    .desc_valid          (desc_valid[6]),
    .desc_frame          (desc_frame[6]),
    .desc_seq            (desc_seq[6]),
    .desc_lane           (desc_lane[6]),
    .desc_offset         (desc_offset[6]),
    .desc_count          (desc_count[6]),
    .desc_drop           (desc_drop[6]),
    .pilot_phase         (pilot_phase[6]),
    .pilot_lock          (pilot_lock[6]),
    .pilot_error         (pilot_error[6]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  fau_lane u_lane7 (
    .clk_core            (clk_core_root),
    .clk_half            (clk_half_root),
    .rst_n               (lane_rst_n[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:14]),
    .scan_out            (scan_out[15:14]),
    .lane_data           (lane_data[1023:896]),
    .lane_valid          (lane_valid[7]),
    .lane_fault          (lane_fault[7]),
    .ef_push             (ef_push[7]),
    .ef_fault            (ef_fault[7]),
    .ef_pop              (lane_pop[7]),
    .ef_flush            (flush[7]),
    .ef_overflow         (ef_overflow[7]),
    .ef_underrun         (ef_underrun[7]),
    .sym_data            (sym_data[7]),
    .offset_value        (offset_value[7]),
    .desc_valid          (desc_valid[7]),
    .desc_frame          (desc_frame[7]),
    .desc_seq            (desc_seq[7]),
    .desc_lane           (desc_lane[7]),
    .desc_offset         (desc_offset[7]),
    .desc_count          (desc_count[7]),
    .desc_drop           (desc_drop[7]),
    .pilot_phase         (pilot_phase[7]),
    .pilot_lock          (pilot_lock[7]),
    .pilot_error         (pilot_error[7]),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold)
  );

  assign scan_out[19:16] = '0;

  // advance control
  fau_advance u_advance (
    .clk           (clk_core_root),
    .rst_n         (rst_core_n),
    .ef_push       (ef_push),
    .ef_fault      (ef_fault),
    .ef_overflow   (ef_overflow),
    .ef_underrun   (ef_underrun),
    .lane_enable   (cfg_lane_enable),
    .offset_target (offset),
    .pop           (pop),
    .lane_pop      (lane_pop),
    .flush         (flush),
    .present       (present),
    .base          (base),
    .offset_value  (offset_value)
  );

  // lock and block tracker
  fau_tracker #(
    .SKEW_WIDTH (SKEW_WIDTH),
    .BLOCK_BITS (BLOCK_BITS)
  ) u_tracker (
    .clk               (clk_half_root),
    .rst_n             (rst_half_n),
    .desc_valid        (desc_valid),
    .desc_frame        (desc_frame),
    .desc_seq          (desc_seq),
    .desc_lane         (desc_lane),
    .desc_offset       (desc_offset),
    .desc_count        (desc_count),
    .present           (present),
    .base              (base),
    .write_count_next  (write_count_next),
    .cfg_lock_count    (cfg_lock_count),
    .cfg_unlock_misses (cfg_unlock_misses),
    .locked            (locked),
    .offset            (offset),
    .lock_loss         (lock_loss),
    .target_skew       (target_skew),
    .target_follow     (target_follow),
    .switch_armed      (switch_armed),
    .switch_count      (switch_count),
    .switch_skew       (switch_skew),
    .switch_shift      (switch_shift),
    .switch_phase      (switch_phase),
    .event_toggle      (event_toggle),
    .event_count       (event_count),
    .event_frame       (event_frame),
    .event_known       (event_known),
    .event_good        (event_good),
    .event_tokenless   (event_tokenless),
    .event_select      (event_select),
    .event_lead           (event_lead),
    .event_lead_frame     (event_lead_frame),
    .event_lead_known     (event_lead_known),
    .event_lead_tokenless (event_lead_tokenless),
    .event_lead_select    (event_lead_select)
  );

  // reorder window
  fau_window #(
    .SKEW_WIDTH    (SKEW_WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH),
    .BLOCK_BITS    (BLOCK_BITS)
  ) u_window (
    .clk               (clk_core_root),
    .rst_n             (rst_core_n),
    .pop               (pop),
    .write_count_next  (write_count_next),
    .switch_armed      (switch_armed),
    .switch_count      (switch_count),
    .switch_skew       (switch_skew),
    .switch_shift      (switch_shift),
    .switch_phase      (switch_phase),
    .target_skew       (target_skew),
    .target_follow     (target_follow),
    .lane_enabled      (lane_enabled),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data),
    .read_delay        (read_delay),
    .switch_done       (switch_done),
    .capture_valid     (capture_valid),
    .capture_count     (capture_count),
    .capture_repeat    (capture_repeat),
    .data_valid        (data_valid),
    .data_repeat       (data_repeat),
    .data_block        (data_block),
    .read_data         (read_data)
  );

  // window memories, two per lane
  fau_window_ram u_ram0_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[0][HALF-1:0])
  );

  fau_window_ram u_ram0_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[0][WORD_WIDTH-1:HALF])
  );

  fau_window_ram u_ram1_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[1][HALF-1:0])
  );

  fau_window_ram u_ram1_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[1][WORD_WIDTH-1:HALF])
  );

  fau_window_ram u_ram2_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[2][HALF-1:0])
  );

  fau_window_ram u_ram2_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[2][WORD_WIDTH-1:HALF])
  );

  fau_window_ram u_ram3_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[3][HALF-1:0])
  );

  fau_window_ram u_ram3_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[3][WORD_WIDTH-1:HALF])
  );

  fau_window_ram u_ram4_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[4]),
    .read_data     (ram_read_data[4][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[4][HALF-1:0])
  );

  fau_window_ram u_ram4_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[4]),
    .read_data     (ram_read_data[4][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[4][WORD_WIDTH-1:HALF])
  );

  fau_window_ram u_ram5_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[5]),
    .read_data     (ram_read_data[5][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[5][HALF-1:0])
  );

  fau_window_ram u_ram5_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[5]),
    .read_data     (ram_read_data[5][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[5][WORD_WIDTH-1:HALF])
  );

  fau_window_ram u_ram6_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[6]),
    .read_data     (ram_read_data[6][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[6][HALF-1:0])
  );

  fau_window_ram u_ram6_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[6]),
    .read_data     (ram_read_data[6][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[6][WORD_WIDTH-1:HALF])
  );

  fau_window_ram u_ram7_lo (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[7]),
    .read_data     (ram_read_data[7][HALF-1:0]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[7][HALF-1:0])
  );

  fau_window_ram u_ram7_hi (
    .clk           (clk_core_root),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[7]),
    .read_data     (ram_read_data[7][WORD_WIDTH-1:HALF]),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (sym_data[7][WORD_WIDTH-1:HALF])
  );

  // crossbar and east outputs
  fau_crossbar u_crossbar (
    .clk             (clk_core_root),
    .rst_n           (rst_core_n),
    .event_toggle    (event_toggle),
    .event_count     (event_count),
    .event_frame     (event_frame),
    .event_known     (event_known),
    .event_good      (event_good),
    .event_tokenless (event_tokenless),
    .event_select    (event_select),
    .event_lead           (event_lead),
    .event_lead_frame     (event_lead_frame),
    .event_lead_known     (event_lead_known),
    .event_lead_tokenless (event_lead_tokenless),
    .event_lead_select    (event_lead_select),
    .lane_locked     (locked),
    .lane_present    (present),
    .switch_done     (switch_done),
    .capture_valid   (capture_valid),
    .capture_count   (capture_count),
    .capture_repeat  (capture_repeat),
    .data_valid      (data_valid),
    .data_repeat     (data_repeat),
    .data_block      (data_block),
    .read_data       (read_data),
    .fec_data        (fec_data),
    .fec_valid       (fec_valid),
    .fec_block_start (fec_block_start),
    .fec_frame_start (fec_frame_start),
    .fec_aligned     (fec_aligned),
    .lane_enabled    (lane_enabled),
    .lane_logical    (lane_logical),
    .order_known     (order_known)
  );

  // configuration, status and statistics
  fau_control u_control (
    .hclk                (hclk_root),
    .rst_hclk_n          (rst_hclk_n),
    .clk_qtr             (clk_qtr_root),
    .rst_qtr_n           (rst_qtr_n),
    .clk_core            (clk_core_root),
    .rst_core_n          (rst_core_n),
    .clk_half            (clk_half_root),
    .rst_half_n          (rst_half_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hmastlock       (ahb_hmastlock),
    .ahb_hready          (ahb_hready),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .lane_present        (present),
    .lane_locked         (locked),
    .lane_aligned        (lane_enabled),
    .fec_aligned         (fec_aligned),
    .order_known         (order_known),
    .lane_offset         (offset_value),
    .lane_logical        (lane_logical),
    .lane_read_delay     (read_delay),
    .pilot_lock          (pilot_lock),
    .pilot_phase         (pilot_phase),
    .lock_loss           (lock_loss),
    .desc_drop           (desc_drop),
    .ef_overflow         (ef_overflow),
    .pilot_error         (pilot_error),
    .cfg_lock_count      (cfg_lock_count),
    .cfg_unlock_misses   (cfg_unlock_misses),
    .cfg_pilot_symbol    (cfg_pilot_symbol),
    .cfg_pilot_threshold (cfg_pilot_threshold),
    .cfg_lane_enable     (cfg_lane_enable)
  );

endmodule
