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
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int WAIT_LIMIT = 400;
  localparam int QUEUE_DEPTH = 4;

  int errors;
  bit hold_bus;

  // transfers of one pipelined sequence and their results
  int queued;
  bit queue_write[QUEUE_DEPTH];
  logic [11:0] queue_address[QUEUE_DEPTH];
  logic [31:0] queue_data[QUEUE_DEPTH];
  logic [2:0] queue_size[QUEUE_DEPTH];
  logic [1:0] queue_trans[QUEUE_DEPTH];
  logic [2:0] queue_burst[QUEUE_DEPTH];
  bit queue_select[QUEUE_DEPTH];
  logic [31:0] result_data[QUEUE_DEPTH];
  bit result_error[QUEUE_DEPTH];
  int result_waits[QUEUE_DEPTH];

  // another slave can hold the bus, otherwise ours drives hready
  assign hready = hold_bus ? 1'b0 : hreadyout;

  initial begin
    errors = 0;
    hold_bus = 0;
    queued = 0;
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

  function automatic void clear_queue();
    queued = 0;
  endfunction

  function automatic void queue_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                                         input logic [1:0] trans, input logic [2:0] burst, input bit select);
    queue_write[queued] = write;
    queue_address[queued] = address;
    queue_data[queued] = data;
    queue_size[queued] = size;
    queue_trans[queued] = trans;
    queue_burst[queued] = burst;
    queue_select[queued] = select;
    result_data[queued] = '0;
    result_error[queued] = 0;
    result_waits[queued] = 0;
    queued++;
  endfunction

  function automatic void queue_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    queue_transfer(write, address, data, SIZE_WORD, TRANS_NONSEQ, 3'b000, 1'b1);
  endfunction

  function automatic void present(input int index);
    hsel = queue_select[index];
    haddr = queue_address[index];
    htrans = queue_trans[index];
    hwrite = queue_write[index];
    hsize = queue_size[index];
    hburst = queue_burst[index];
  endfunction

  function automatic void present_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endfunction

  // The queued transfers run back to back from a falling hclk edge, each address phase in the data
  // phase before it. Ready, response and read data are sampled at the rising edge, and the task
  // returns at the falling edge after the last data phase ends.
  task automatic run_queue(input int held_cycles);
    int next;
    int current;
    int cycles;
    bit accepted;
    bit error_started;
    logic ready;
    logic bus_ready;
    logic response;
    logic [31:0] data;

    next = 0;
    current = -1;
    cycles = 0;
    error_started = 0;
    present(0);
    hold_bus = held_cycles > 0;
    while (next < queued || current >= 0) begin
      @(posedge hclk);
      cycles++;
      ready = hreadyout;
      bus_ready = hready;
      response = hresp;
      data = hrdata;

      // data phase
      if (current >= 0) begin
        if (response !== 1'b0 && response !== 1'b1) begin
          complain($sformatf("hresp unknown at 0x%03h", queue_address[current]));
        end
        if (ready === 1'b1) begin
          result_data[current] = data;
          result_error[current] = response === 1'b1;
          if (result_error[current] && !error_started) begin
            complain($sformatf("ERROR response at 0x%03h without its first cycle", queue_address[current]));
          end
          current = -1;
        end else if (response === 1'b1) begin
          error_started = 1;
        end else if (error_started) begin
          complain($sformatf("ERROR response at 0x%03h withdrawn before its second cycle", queue_address[current]));
        end else begin
          result_waits[current]++;
          if (result_waits[current] > WAIT_LIMIT) begin
            complain($sformatf("transfer at 0x%03h still waiting after %0d cycles", queue_address[current], WAIT_LIMIT));
            current = -1;
            next = queued;
          end
        end
      end else if (held_cycles > 0 && cycles <= held_cycles && ready !== 1'b1 && queue_trans[0] == TRANS_NONSEQ) begin
        complain($sformatf("hreadyout low at 0x%03h while the bus was held and nothing of ours was in a data phase", queue_address[0]));
      end

      // address phase, taken when the bus is ready
      accepted = next < queued && bus_ready === 1'b1;
      if (accepted) begin
        current = next;
        next++;
        error_started = 0;
      end else if (current < 0 && cycles > held_cycles + WAIT_LIMIT) begin
        complain($sformatf("address phase at 0x%03h not taken after %0d cycles", queue_address[next], WAIT_LIMIT));
        next = queued;
      end

      @(negedge hclk);
      if (cycles == held_cycles) begin
        hold_bus = 1'b0;
      end
      if (accepted) begin
        if (queue_write[current]) begin
          hwdata = queue_data[current];
        end
        if (next < queued) begin
          present(next);
        end else begin
          present_idle();
        end
      end
    end
  endtask

  // one transfer from a falling hclk edge; it returns at the falling edge after its data phase
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                          input logic [1:0] trans, input logic [2:0] burst, input bit select, input int held_cycles,
                          output logic [31:0] read_data, output bit error, output int waits);
    clear_queue();
    queue_transfer(write, address, data, size, trans, burst, select);
    run_queue(held_cycles);
    read_data = result_data[0];
    error = result_error[0];
    waits = result_waits[0];
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                        output logic [31:0] read_data, output bit error, output int waits);
    transfer(write, address, data, size, TRANS_NONSEQ, 3'b000, 1'b1, 0, read_data, error, waits);
  endtask

endmodule
