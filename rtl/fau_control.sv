module fau_control (
  input  logic        hclk,
  input  logic        rst_hclk_n,
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // bursts are taken as single transfers, protection and locking do not apply
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic [7:0]  lane_present,
  input  logic [7:0]  lane_locked,
  input  logic [7:0]  lane_aligned,
  input  logic        fec_aligned,
  input  logic        order_known,
  input  logic [23:0] lane_offset,
  input  logic [23:0] lane_logical,
  input  logic [55:0] lane_read_delay,
  input  logic [7:0]  pilot_lock,
  input  logic [47:0] pilot_phase,
  input  logic [7:0]  lock_loss,
  input  logic [7:0]  desc_drop,
  input  logic [7:0]  ef_overflow,
  input  logic [7:0]  pilot_error,
  output logic [3:0]  cfg_lock_count,
  output logic [3:0]  cfg_unlock_misses,
  output logic [15:0] cfg_pilot_symbol,
  output logic [7:0]  cfg_pilot_threshold,
  output logic [7:0]  cfg_lane_enable
);

  logic core_in_reset_qtr;
  logic core_in_reset;
  logic transfer_start;
  logic transfer_idle;
  logic transfer_busy_next;
  logic transfer_strobe;
  logic snapshot_start;
  logic snapshot_idle;
  logic snapshot_busy_next;
  logic snapshot_strobe;
  logic [3:0] config_lock_count;
  logic [3:0] config_unlock_misses;
  logic [15:0] config_pilot_symbol;
  logic [7:0] config_pilot_threshold;
  logic [7:0] config_lane_enable;
  logic [7:0] snapshot_present;
  logic [7:0] snapshot_locked;
  logic [7:0] snapshot_aligned;
  logic snapshot_fec_aligned;
  logic snapshot_order_known;
  logic [23:0] snapshot_offset;
  logic [23:0] snapshot_logical;
  logic [55:0] snapshot_read_delay;
  logic [7:0] snapshot_pilot_lock;
  logic [47:0] snapshot_pilot_phase;
  logic [511:0] snapshot_counts;

  // core reset status seen from hclk
  // This synchronizer is never reset, so that it tracks the core domain through
  // hresetn and neither refuses accesses nor starts a transfer after it.
  fau_sync u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_in_reset_qtr),
    .data_out (core_in_reset)
  );

  fau_ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .rst_hclk_n           (rst_hclk_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .core_in_reset        (core_in_reset),
    .transfer_idle        (transfer_idle),
    .transfer_busy_next   (transfer_busy_next),
    .transfer_start       (transfer_start),
    .snapshot_idle        (snapshot_idle),
    .snapshot_busy_next   (snapshot_busy_next),
    .snapshot_start       (snapshot_start),
    .lock_count           (config_lock_count),
    .unlock_misses        (config_unlock_misses),
    .pilot_symbol         (config_pilot_symbol),
    .pilot_threshold      (config_pilot_threshold),
    .lane_enable          (config_lane_enable),
    .snapshot_present     (snapshot_present),
    .snapshot_locked      (snapshot_locked),
    .snapshot_aligned     (snapshot_aligned),
    .snapshot_fec_aligned (snapshot_fec_aligned),
    .snapshot_order_known (snapshot_order_known),
    .snapshot_offset      (snapshot_offset),
    .snapshot_logical     (snapshot_logical),
    .snapshot_read_delay  (snapshot_read_delay),
    .snapshot_pilot_lock  (snapshot_pilot_lock),
    .snapshot_pilot_phase (snapshot_pilot_phase),
    .snapshot_counts      (snapshot_counts)
  );

  // hclk to clk_qtr handshakes
  fau_handshake u_transfer_handshake (
    .source_clk   (hclk),
    .source_rst_n (rst_hclk_n),
    .start        (transfer_start),
    .abort        (core_in_reset),
    .idle         (transfer_idle),
    .busy_next    (transfer_busy_next),
    .target_clk   (clk_qtr),
    .target_rst_n (rst_qtr_n),
    .strobe       (transfer_strobe)
  );

  fau_handshake u_snapshot_handshake (
    .source_clk   (hclk),
    .source_rst_n (rst_hclk_n),
    .start        (snapshot_start),
    .abort        (core_in_reset),
    .idle         (snapshot_idle),
    .busy_next    (snapshot_busy_next),
    .target_clk   (clk_qtr),
    .target_rst_n (rst_qtr_n),
    .strobe       (snapshot_strobe)
  );

  fau_stats u_stats (
    .clk_qtr                (clk_qtr),
    .rst_qtr_n              (rst_qtr_n),
    .clk_core               (clk_core),
    .rst_core_n             (rst_core_n),
    .clk_half               (clk_half),
    .rst_half_n             (rst_half_n),
    .lane_present           (lane_present),
    .lane_locked            (lane_locked),
    .lane_aligned           (lane_aligned),
    .fec_aligned            (fec_aligned),
    .order_known            (order_known),
    .lane_offset            (lane_offset),
    .lane_logical           (lane_logical),
    .lane_read_delay        (lane_read_delay),
    .pilot_lock             (pilot_lock),
    .pilot_phase            (pilot_phase),
    .lock_loss              (lock_loss),
    .desc_drop              (desc_drop),
    .ef_overflow            (ef_overflow),
    .pilot_error            (pilot_error),
    .config_lock_count      (config_lock_count),
    .config_unlock_misses   (config_unlock_misses),
    .config_pilot_symbol    (config_pilot_symbol),
    .config_pilot_threshold (config_pilot_threshold),
    .config_lane_enable     (config_lane_enable),
    .transfer_strobe        (transfer_strobe),
    .snapshot_strobe        (snapshot_strobe),
    .cfg_lock_count         (cfg_lock_count),
    .cfg_unlock_misses      (cfg_unlock_misses),
    .cfg_pilot_symbol       (cfg_pilot_symbol),
    .cfg_pilot_threshold    (cfg_pilot_threshold),
    .cfg_lane_enable        (cfg_lane_enable),
    .core_in_reset          (core_in_reset_qtr),
    .snapshot_present       (snapshot_present),
    .snapshot_locked        (snapshot_locked),
    .snapshot_aligned       (snapshot_aligned),
    .snapshot_fec_aligned   (snapshot_fec_aligned),
    .snapshot_order_known   (snapshot_order_known),
    .snapshot_offset        (snapshot_offset),
    .snapshot_logical       (snapshot_logical),
    .snapshot_read_delay    (snapshot_read_delay),
    .snapshot_pilot_lock    (snapshot_pilot_lock),
    .snapshot_pilot_phase   (snapshot_pilot_phase),
    .snapshot_counts        (snapshot_counts)
  );

endmodule
