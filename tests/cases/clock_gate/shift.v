// Clock gate held open by its test enable
module clock_gate_shift (clk, enable, scan_en, data, captured);
  input clk;
  input enable;
  input scan_en;
  input data;
  output captured;

  wire gated_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(gated_clk), .D(data), .QN(captured));
endmodule
