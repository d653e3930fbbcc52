module fau_elastic_fifo
  import fau_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  push,
  input  logic [WORD_WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic [WORD_WIDTH-1:0] head_data,
  output logic                  head_valid,
  output logic                  overflow,
  output logic                  underrun
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [WORD_WIDTH-1:0] entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic empty;
  logic full;
  logic write;
  logic read;

  // full and empty are judged before this cycle's pop and push, so a
  // same-cycle pop never makes room and a same-cycle push is never bypassed.
  // flush is kept off the wide enables, the pointers are cleared instead
  assign empty = (count == '0);
  assign full = (count == FULL_COUNT);
  assign write = push && !full;
  assign read = pop && !empty;

  // storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_pointer == POINTER_WIDTH'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  assign head_data = entry[read_pointer];
  assign head_valid = !empty;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      underrun <= 1'b0;
    end else begin
      overflow <= push && !flush && full;
      underrun <= pop && !flush && empty;
    end
  end

endmodule
