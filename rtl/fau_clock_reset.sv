module fau_clock_reset (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       hresetn,
  output logic       clk_core_root,
  output logic       clk_half_root,
  output logic       clk_qtr_root,
  output logic       hclk_root,
  output logic       rst_core_n,
  output logic       rst_half_n,
  output logic       rst_qtr_n,
  output logic       rst_hclk_n,
  output logic [7:0] lane_rst_n
);

  logic core_muxed;
  logic [1:0] divider_count;
  logic half_enable;
  logic quarter_enable;
  logic core_reset_synced;
  logic hclk_reset_synced;
  logic [7:0] release_delay;
  logic half_reset_n;
  logic quarter_reset_n;
  logic [7:0] lane_reset_n;

  // test muxes
  fau_clock_mux u_core_mux (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .muxed_clk (core_muxed)
  );

  fau_clock_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .muxed_clk (hclk_root)
  );

  // root gates
  fau_clock_gate u_core_gate (
    .clk         (core_muxed),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_core_root)
  );

  fau_clock_gate u_half_gate (
    .clk         (core_muxed),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_half_root)
  );

  fau_clock_gate u_qtr_gate (
    .clk         (core_muxed),
    .enable      (quarter_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_qtr_root)
  );

  // reset synchronizers
  fau_reset_sync u_core_reset_sync (
    .clk        (clk_core_root),
    .rst_n      (rst_n),
    .rst_sync_n (core_reset_synced)
  );

  fau_reset_sync u_hclk_reset_sync (
    .clk        (hclk_root),
    .rst_n      (hresetn),
    .rst_sync_n (hclk_reset_synced)
  );

  assign rst_core_n = core_reset_synced | scan_mode;
  assign rst_hclk_n = hclk_reset_synced | scan_mode;

  // divider
  // The count is held at 3 in reset, which enables both gates on every core edge,
  // so the divided domains take their synchronous reset. After release clk_half
  // rises on the 1st, 3rd, 5th core edge and clk_qtr on the 1st, 5th, 9th.
  always_ff @(posedge core_muxed) begin
    if (!rst_core_n) begin
      divider_count <= 2'd3;
    end else begin
      divider_count <= divider_count + 2'd1;
    end
  end

  assign half_enable = divider_count[0];
  assign quarter_enable = &divider_count;

  // divided resets
  always_ff @(posedge clk_core_root) begin
    if (!rst_core_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[6:0], 1'b1};
    end
  end

  always_ff @(posedge clk_half_root) begin
    half_reset_n <= release_delay[3];
  end

  always_ff @(posedge clk_qtr_root) begin
    quarter_reset_n <= release_delay[7];
  end

  assign rst_half_n = half_reset_n | scan_mode;
  assign rst_qtr_n = quarter_reset_n | scan_mode;

  // partition resets
  always_ff @(posedge clk_core_root) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_reset_n[lane] <= rst_core_n;
    end
  end

  assign lane_rst_n = lane_reset_n | {8{scan_mode}};

endmodule
