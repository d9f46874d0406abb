// Chip netlist around the nyssa_bmu timing model for make model-ports
module model_ports_chip (core_clk, report_clk, fft_clk, bmp_clk, stream_in, report_out);
  input core_clk;
  input report_clk;
  input fft_clk;
  input bmp_clk;
  input stream_in;
  output report_out;

  wire launched_0;
  wire launched_140;
  wire reported;
  wire [114:0] stream_high;
  wire [138:0] stream_low;
  wire [62:0] report_rest;

  // Bit 0 and bit 140, sign-off's worst stream input
  DFFHQNx1_ASAP7_75t_R u_fft_register_0 (.CLK(fft_clk), .D(stream_in), .QN(launched_0));
  DFFHQNx1_ASAP7_75t_R u_fft_register_140 (.CLK(fft_clk), .D(stream_in), .QN(launched_140));

  nyssa_bmu u_unit (
    .core_clk(core_clk),
    .report_clk(report_clk),
    .s_axis_tdata({stream_high, launched_140, stream_low, launched_0}),
    .m_axis_tdata({report_rest, reported})
  );

  DFFHQNx1_ASAP7_75t_R u_bmp_register (.CLK(bmp_clk), .D(reported), .QN(report_out));
endmodule
