module fau_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic        hready,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int WAIT_LIMIT = 400;

  int errors;
  bit hold_bus;

  // another slave can hold the bus, otherwise ours drives hready
  assign hready = hold_bus ? 1'b0 : hreadyout;

  initial begin
    errors = 0;
    hold_bus = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
  end

  task automatic complain(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ahb: %s", $time, message);
    end
  endtask

  task automatic go_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hburst = 3'b000;
  endtask

  // One transfer, started at a falling hclk edge. It returns at the falling edge before the rising
  // edge that ends its data phase, so a following call overlaps its address phase as AHB does.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                          input logic [1:0] trans, input logic [2:0] burst, input bit select, input int held_cycles,
                          output logic [31:0] read_data, output bit error, output int waits);
    bit taken;
    bit error_started;
    int cycles;

    // address phase
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    hburst = burst;
    hold_bus = held_cycles > 0;
    cycles = 0;
    do begin
      @(negedge hclk);
      cycles++;
      if (cycles == held_cycles) begin
        hold_bus = 1'b0;
      end
      taken = (cycles > held_cycles) || held_cycles == 0;
      if (held_cycles > 0 && cycles <= held_cycles && hreadyout !== 1'b1 && trans == TRANS_NONSEQ) begin
        complain($sformatf("hreadyout low at 0x%03h while the bus was held and nothing of ours was in a data phase", address));
      end
    end while (!taken);

    // data phase
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    if (write) begin
      hwdata = data;
    end
    waits = 0;
    error_started = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1) begin
        error_started = 1;
      end else if (error_started) begin
        complain($sformatf("ERROR response at 0x%03h withdrawn before its second cycle", address));
      end else begin
        waits++;
      end
      if (waits > WAIT_LIMIT) begin
        complain($sformatf("transfer at 0x%03h still waiting after %0d cycles", address, waits));
        break;
      end
      @(negedge hclk);
    end
    read_data = hrdata;
    error = hresp === 1'b1;
    if (hresp !== 1'b0 && hresp !== 1'b1) begin
      complain($sformatf("hresp unknown at 0x%03h", address));
    end
    if (error && !error_started) begin
      complain($sformatf("ERROR response at 0x%03h without its first cycle", address));
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                        output logic [31:0] read_data, output bit error, output int waits);
    transfer(write, address, data, size, TRANS_NONSEQ, 3'b000, 1'b1, 0, read_data, error, waits);
  endtask

endmodule
