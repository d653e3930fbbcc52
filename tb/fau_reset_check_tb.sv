`timescale 1ns / 1ps

// four-state check that no control output stays unknown once both resets end
module fau_reset_check_tb;

  import fau_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [LANES*WORD_WIDTH-1:0] lane_data = '0;
  logic [LANES-1:0] lane_valid = '0;
  logic [LANES-1:0] lane_fault = '0;
  logic [19:0] scan_out;
  logic [LANES*WORD_WIDTH-1:0] fec_data;
  logic fec_valid;
  logic fec_block_start;
  logic fec_frame_start;
  logic fec_aligned;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  int errors = 0;
  bit checking = 1'b0;

  always #0.5 clk_core = !clk_core;
  always #1.25 hclk = !hclk;

  fau_top dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_fault      (lane_fault),
    .fec_data        (fec_data),
    .fec_valid       (fec_valid),
    .fec_block_start (fec_block_start),
    .fec_frame_start (fec_frame_start),
    .fec_aligned     (fec_aligned),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (1'b0),
    .ahb_hmastlock   (1'b0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (3'b010),
    .ahb_hburst      (3'b000),
    .ahb_hprot       (4'b0011),
    .ahb_hwdata      (32'h0),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  task automatic expect_known(input string name, input logic [1023:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("reset check: %s unknown at %0t", name, $time);
      end
    end
  endtask

  // top outputs and the clocks and resets that the control block hands out
  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("fec_valid", fec_valid);
      expect_known("fec_block_start", fec_block_start);
      expect_known("fec_frame_start", fec_frame_start);
      expect_known("fec_aligned", fec_aligned);
      expect_known("fec_data", fec_data);
      expect_known("scan_out", scan_out);
      expect_known("clk_half", dut.u_clock_reset.clk_half_root);
      expect_known("clk_qtr", dut.u_clock_reset.clk_qtr_root);
      expect_known("lane resets", dut.u_clock_reset.lane_rst_n);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("ahb_hrdata", ahb_hrdata);
    end
  end

  // partition outputs
  `define FAU_LANE_OUTPUTS(lane) \
    always @(negedge clk_core) begin \
      if (checking) begin \
        expect_known(`"lane``lane ef`", {lane.ef_push, lane.ef_fault, lane.ef_overflow, lane.ef_underrun}); \
        expect_known(`"lane``lane sym_data`", lane.sym_data); \
        expect_known(`"lane``lane desc`", {lane.desc_valid, lane.desc_frame, lane.desc_seq, lane.desc_lane, \
                                             lane.desc_offset, lane.desc_count, lane.desc_drop}); \
        expect_known(`"lane``lane pilot`", {lane.pilot_phase, lane.pilot_lock, lane.pilot_error}); \
        expect_known(`"lane``lane scan_out`", lane.scan_out); \
      end \
    end

  `FAU_LANE_OUTPUTS(dut.u_lane0)
  `FAU_LANE_OUTPUTS(dut.u_lane1)
  `FAU_LANE_OUTPUTS(dut.u_lane2)
  `FAU_LANE_OUTPUTS(dut.u_lane3)
  `FAU_LANE_OUTPUTS(dut.u_lane4)
  `FAU_LANE_OUTPUTS(dut.u_lane5)
  `FAU_LANE_OUTPUTS(dut.u_lane6)
  `FAU_LANE_OUTPUTS(dut.u_lane7)

  // every register read once, so that the read data shows each register's state
  task automatic read_register(input logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
  endtask

  task automatic read_registers();
    for (int address = 'h000; address <= 'h018; address += 4) begin
      read_register(12'(address));
    end
    for (int address = 'h020; address < 'h040; address += 4) begin
      read_register(12'(address));
    end
    for (int address = 'h100; address < 'h180; address += 4) begin
      read_register(12'(address));
    end
  endtask

  // random words with random valids after the lane input contract's quiet time
  always @(posedge clk_core) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[WORD_WIDTH*lane +: WORD_WIDTH] <= {$urandom, $urandom, $urandom, $urandom};
      end
      lane_valid <= LANES'($urandom);
    end
  end

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        rst_n <= 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    fork
      read_registers();
      repeat (CHECK_CYCLES) @(posedge clk_core);
    join
    if (errors != 0) begin
      $display("reset check: FAIL, %0d unknown samples", errors);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset check: PASS, no control output unknown in %0d cycles after both resets", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
