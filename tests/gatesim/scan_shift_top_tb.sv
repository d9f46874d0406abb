// Scan shift testbench of nyssa_bmu

`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic report_clk = 1'b0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;

  // Both clocks shift at 10 ns on the same edges.
  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2.0) report_clk = ~report_clk;

  nyssa_bmu dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .report_clk   (report_clk),
    .report_rst_n (1'b1),
    .s_axis_tdata (256'd0),
    .s_axis_tuser (2'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // follow the chains at every partition's pins
  bind band_slice scan_shift_probe probe (
    .clk     (core_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(6)) check (
    .clk     (core_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
