module fau_lane (clk_core, clk_half, scan_en, data_in, data_out);
  input clk_core;
  input clk_half;
  input scan_en;
  input data_in;
  output data_out;

  // clk_core: one buffer to two registers
  BUFx4_ASAP7_75t_L core_root (.A(clk_core), .Y(core_leaf));
  SDFHx1_ASAP7_75t_L core_first (.CLK(core_leaf), .D(data_in), .SE(scan_en), .SI(data_in), .QN(core_first_q));
  SDFHx1_ASAP7_75t_L core_second (.CLK(core_leaf), .D(core_first_q), .SE(scan_en), .SI(core_first_q), .QN(core_second_q));

  // clk_half: twenty buffers in a row, far later than clk_core
  BUFx2_ASAP7_75t_L half_delay_0 (.A(clk_half), .Y(half_delay_0_y));
  BUFx2_ASAP7_75t_L half_delay_1 (.A(half_delay_0_y), .Y(half_delay_1_y));
  BUFx2_ASAP7_75t_L half_delay_2 (.A(half_delay_1_y), .Y(half_delay_2_y));
  BUFx2_ASAP7_75t_L half_delay_3 (.A(half_delay_2_y), .Y(half_delay_3_y));
  BUFx2_ASAP7_75t_L half_delay_4 (.A(half_delay_3_y), .Y(half_delay_4_y));
  BUFx2_ASAP7_75t_L half_delay_5 (.A(half_delay_4_y), .Y(half_delay_5_y));
  BUFx2_ASAP7_75t_L half_delay_6 (.A(half_delay_5_y), .Y(half_delay_6_y));
  BUFx2_ASAP7_75t_L half_delay_7 (.A(half_delay_6_y), .Y(half_delay_7_y));
  BUFx2_ASAP7_75t_L half_delay_8 (.A(half_delay_7_y), .Y(half_delay_8_y));
  BUFx2_ASAP7_75t_L half_delay_9 (.A(half_delay_8_y), .Y(half_delay_9_y));
  BUFx2_ASAP7_75t_L half_delay_10 (.A(half_delay_9_y), .Y(half_delay_10_y));
  BUFx2_ASAP7_75t_L half_delay_11 (.A(half_delay_10_y), .Y(half_delay_11_y));
  BUFx2_ASAP7_75t_L half_delay_12 (.A(half_delay_11_y), .Y(half_delay_12_y));
  BUFx2_ASAP7_75t_L half_delay_13 (.A(half_delay_12_y), .Y(half_delay_13_y));
  BUFx2_ASAP7_75t_L half_delay_14 (.A(half_delay_13_y), .Y(half_delay_14_y));
  BUFx2_ASAP7_75t_L half_delay_15 (.A(half_delay_14_y), .Y(half_delay_15_y));
  BUFx2_ASAP7_75t_L half_delay_16 (.A(half_delay_15_y), .Y(half_delay_16_y));
  BUFx2_ASAP7_75t_L half_delay_17 (.A(half_delay_16_y), .Y(half_delay_17_y));
  BUFx2_ASAP7_75t_L half_delay_18 (.A(half_delay_17_y), .Y(half_delay_18_y));
  BUFx2_ASAP7_75t_L half_delay_19 (.A(half_delay_18_y), .Y(half_delay_19_y));
  SDFHx1_ASAP7_75t_L half_first (.CLK(half_delay_19_y), .D(core_second_q), .SE(scan_en), .SI(core_second_q), .QN(data_out));
endmodule
