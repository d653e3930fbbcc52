module fau_handshake (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic start,
  input  logic abort,
  output logic idle,
  output logic busy_next,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic strobe
);

  logic request;
  logic releasing;
  logic request_next;
  logic releasing_next;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;

  // source side states are idle, request and release
  always_comb begin
    request_next = request;
    releasing_next = releasing;
    if (request) begin
      if (abort || acknowledge_synced) begin
        request_next = 1'b0;
        releasing_next = 1'b1;
      end
    end else if (releasing) begin
      if (!acknowledge_synced) begin
        releasing_next = 1'b0;
      end
    end else if (start && !abort) begin
      request_next = 1'b1;
    end
  end

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else begin
      request <= request_next;
      releasing <= releasing_next;
    end
  end

  assign idle = !request && !releasing;
  assign busy_next = request_next || releasing_next;

  // target side
  fau_sync u_request_sync (
    .clk      (target_clk),
    .rst_n    (target_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge target_clk) begin
    if (!target_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign strobe = request_synced && !acknowledge;

  fau_sync u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

endmodule
