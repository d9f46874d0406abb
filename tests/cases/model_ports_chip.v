// Chip netlist around the nyssa_bmu timing model for make model-ports
module model_ports_chip (core_clk, report_clk, fft_clk, bmp_clk, stream_in, report_out);
  input core_clk;
  input report_clk;
  input fft_clk;
  input bmp_clk;
  input stream_in;
  output report_out;

  wire launched;
  wire reported;
  wire [254:0] stream_rest;
  wire [62:0] report_rest;

  DFFHQNx1_ASAP7_75t_R u_fft_register (.CLK(fft_clk), .D(stream_in), .QN(launched));

  nyssa_bmu u_unit (
    .core_clk(core_clk),
    .report_clk(report_clk),
    .s_axis_tdata({stream_rest, launched}),
    .m_axis_tdata({report_rest, reported})
  );

  DFFHQNx1_ASAP7_75t_R u_bmp_register (.CLK(bmp_clk), .D(reported), .QN(report_out));
endmodule
