module fau_window
  import fau_pkg::*;
#(
  parameter int SKEW_WIDTH = 7,
  parameter int ADDRESS_WIDTH = 7,
  parameter int BLOCK_BITS = $clog2(BLOCK_WORDS)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  pop,
  output logic [COUNT_WIDTH-1:0]                write_count_next,
  input  logic                                  switch_armed,
  input  logic [COUNT_WIDTH-1:0]                switch_count,
  input  logic [LANES-1:0][SKEW_WIDTH-1:0]      switch_skew,
  input  logic [SKEW_WIDTH:0]                   switch_shift,
  input  logic [BLOCK_BITS-1:0]                 switch_phase,
  input  logic [LANES-1:0][SKEW_WIDTH-1:0]      target_skew,
  input  logic                                  target_follow,
  input  logic [LANES-1:0]                      lane_enabled,
  output logic                                  ram_write_enable,
  output logic [ADDRESS_WIDTH-1:0]              ram_write_address,
  output logic [LANES-1:0]                      ram_read_enable,
  output logic [LANES-1:0][ADDRESS_WIDTH-1:0]   ram_read_address,
  input  logic [LANES-1:0][WORD_WIDTH-1:0]      ram_read_data,
  output logic [LANES-1:0][SKEW_WIDTH-1:0]      read_delay,
  output logic                                  switch_done,
  output logic                                  capture_valid,
  output logic [COUNT_WIDTH-1:0]                capture_count,
  output logic                                  capture_repeat,
  output logic                                  data_valid,
  output logic                                  data_repeat,
  output logic                                  data_block,
  output logic [LANES-1:0][WORD_WIDTH-1:0]      read_data
);

  // the write count trails the pop count by two
  localparam logic [COUNT_WIDTH-1:0] WRITE_START = ~COUNT_WIDTH'(1);

  logic write_valid;
  logic [COUNT_WIDTH-1:0] write_count;
  logic [COUNT_WIDTH-1:0] write_count_plus;
  logic [LANES-1:0][SKEW_WIDTH-1:0] read_skew;
  logic base_valid;
  logic [COUNT_WIDTH-1:0] base_count;
  logic switch_hit;
  logic [LANES-1:0][SKEW_WIDTH-1:0] skew_next;
  logic [SKEW_WIDTH-1:0] repeat_left;
  logic [SKEW_WIDTH+1:0] repeat_sum;
  logic [SKEW_WIDTH-1:0] repeat_total;
  logic slot_repeat;
  logic [BLOCK_BITS-1:0] block_phase;
  logic [BLOCK_BITS-1:0] block_phase_next;
  logic address_valid;
  logic [COUNT_WIDTH-1:0] address_count;
  logic address_repeat;
  logic address_block;
  logic access_valid;
  logic [COUNT_WIDTH-1:0] access_count;
  logic access_repeat;
  logic access_block;
  logic capture_block;
  logic [LANES-1:0][WORD_WIDTH-1:0] capture_data;

  // write stage, pop g+1 writes the word held since pop g at address g
  assign write_count_next = pop ? write_count_plus : write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_count <= WRITE_START;
      write_count_plus <= WRITE_START + 1'b1;
    end else begin
      write_valid <= pop;
      write_count <= write_count_next;
      write_count_plus <= write_count_next + 1'b1;
    end
  end

  assign ram_write_enable = write_valid;
  assign ram_write_address = write_count[ADDRESS_WIDTH-1:0];

  // read base, one stage behind the write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base_count <= '0;
    end else begin
      base_valid <= write_valid;
      base_count <= write_count;
    end
  end

  // switch slot, found one stage early at the write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_hit <= 1'b0;
    end else begin
      switch_hit <= switch_armed && write_valid && write_count == switch_count;
    end
  end

  // read delays
  // Every lane moves to the armed skews at the slot that holds the new latest
  // lane's block start. A lane outside the crossbar order follows its target
  // skew at once, since none of its words reach the outputs, but only while the
  // target is measured against the latest lane in force.

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (switch_hit) begin
        skew_next[i] = switch_skew[i];
      end else if (lane_enabled[i] || !target_follow) begin
        skew_next[i] = read_skew[i];
      end else begin
        skew_next[i] = target_skew[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_skew <= '0;
      ram_read_enable <= '0;
      ram_read_address <= '0;
    end else begin
      read_skew <= skew_next;
      for (int i = 0; i < LANES; i++) begin
        ram_read_enable[i] <= base_valid;
        ram_read_address[i] <= base_count[ADDRESS_WIDTH-1:0] - skew_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_delay[i] = read_skew[i] + SKEW_WIDTH'(2);
    end
  end

  // slots read again after the latest lane moved later
  // A switch adds its shift to the repeats still owed by an earlier one, and a
  // switch to an earlier lane pays them back first.
  assign repeat_sum = {2'b00, repeat_left} + {switch_shift[SKEW_WIDTH], switch_shift};

  always_comb begin
    if (!switch_hit) begin
      repeat_total = repeat_left;
    end else if (repeat_sum[SKEW_WIDTH+1]) begin
      repeat_total = '0;
    end else if (repeat_sum[SKEW_WIDTH]) begin
      repeat_total = '1;
    end else begin
      repeat_total = repeat_sum[SKEW_WIDTH-1:0];
    end
  end

  assign slot_repeat = repeat_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_left <= '0;
    end else if (base_valid && slot_repeat) begin
      repeat_left <= repeat_total - 1'b1;
    end else begin
      repeat_left <= repeat_total;
    end
  end

  // block starts of the reference lane
  assign block_phase_next = switch_hit ? switch_phase : block_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_phase <= '0;
      switch_done <= 1'b0;
    end else begin
      block_phase <= block_phase_next;
      switch_done <= switch_hit;
    end
  end

  // address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_count <= '0;
      address_repeat <= 1'b0;
      address_block <= 1'b0;
    end else begin
      address_valid <= base_valid;
      address_count <= base_count;
      address_repeat <= base_valid && slot_repeat;
      address_block <= base_valid && base_count[BLOCK_BITS-1:0] == block_phase_next;
    end
  end

  // sram access edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_count <= '0;
      access_repeat <= 1'b0;
      access_block <= 1'b0;
    end else begin
      access_valid <= address_valid;
      access_count <= address_count;
      access_repeat <= address_repeat;
      access_block <= address_block;
    end
  end

  // sram output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_count <= '0;
      capture_repeat <= 1'b0;
      capture_block <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      capture_count <= access_count;
      capture_repeat <= access_repeat;
      capture_block <= access_block;
    end
  end

  // The macro holds its read data between reads, so these registers need no
  // enable to keep the last word of a valid pause.
  always_ff @(posedge clk) begin
    capture_data <= ram_read_data;
  end

  // read-data registers in the crossbar band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_repeat <= 1'b0;
      data_block <= 1'b0;
    end else begin
      data_valid <= capture_valid;
      data_repeat <= capture_repeat;
      data_block <= capture_block;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= capture_data;
  end

endmodule
