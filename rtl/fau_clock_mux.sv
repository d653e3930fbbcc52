module fau_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic muxed_clk
);

  logic functional_select;

  // the kit has no clock mux cell, so an and-or cell selects on the static scan_mode
  assign functional_select = ~scan_mode;

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (muxed_clk)
  );

endmodule
