// behavioural model of the 1R1W 128x64 macro fakeregfile_128x64, for simulation only
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic write_enable_known;
  logic write_address_known;
  logic read_address_known;
  logic collision;

  // A value is known when its reduction is 0 or 1. A two-state simulator always
  // finds it known, a four-state one finds X or Z on any bit.
  assign write_enable_known = (wen_in === 1'b0) || (wen_in === 1'b1);
  assign write_address_known = (^waddr_in === 1'b0) || (^waddr_in === 1'b1);
  assign read_address_known = (^raddr_in === 1'b0) || (^raddr_in === 1'b1);

  // write: bits whose mask is 1; with X on the enable or the address every
  // masked bit of each word that the write may reach becomes X
  always @(posedge wclk) begin
    if (write_enable_known && write_address_known) begin
      if (wen_in) begin
        memory[waddr_in] <= (wmask_in & wdata_in) | (~wmask_in & memory[waddr_in]);
      end
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++) begin
        if ((waddr_in == 7'(word)) !== 1'b0) begin
          memory[word] <= (wmask_in & {64{1'bx}}) | (~wmask_in & memory[word]);
        end
      end
    end
  end

  // read: a write to the same word at this edge makes the whole word X
  // The check sees wclk high at the read edge, which is exact for a shared clock.
  assign collision = wclk && wen_in && waddr_in == raddr_in;

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (read_address_known && collision === 1'b0) begin
        rdata_out <= memory[raddr_in];
      end else begin
        rdata_out <= 'x;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
