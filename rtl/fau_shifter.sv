module fau_shifter
  import fau_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    pop,
  input  logic [WORD_WIDTH-1:0]   head_data,
  input  logic                    head_valid,
  input  logic [OFFSET_WIDTH-1:0] offset,
  output logic [WORD_WIDTH-1:0]   out_data
);

  logic [WORD_WIDTH-1:0] held;
  logic held_valid;
  logic load;
  logic [2*WORD_WIDTH-1:0] pair;
  logic [WORD_WIDTH-1:0] shifted;

  assign load = pop && head_valid;
  assign pair = {head_data, held};

  // symbol select from held and head
  always_comb begin
    shifted = pair[WORD_WIDTH-1:0];
    for (int o = 1; o < SYMBOLS_PER_WORD; o++) begin
      if (offset == OFFSET_WIDTH'(o)) begin
        shifted = pair[o*SYMBOL_WIDTH +: WORD_WIDTH];
      end
    end
  end

  // held is loaded also under flush, where held_valid discards it
  always_ff @(posedge clk) begin
    if (load) begin
      held <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_valid <= 1'b0;
    end else if (load) begin
      held_valid <= 1'b1;
    end
  end

  // output register, zero until the second pop
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_data <= '0;
    end else if (load && held_valid) begin
      out_data <= shifted;
    end
  end

endmodule
