create_clock -name core_clk -period 813.8 [get_ports {core_clk}]
set_input_delay 300.0 -clock [get_clocks {core_clk}] -reference_pin [get_pins {u_summer.return_valid$_DFF_P_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 300.0 -clock [get_clocks {core_clk}] -reference_pin [get_pins {u_summer.return_valid$_DFF_P_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 1000.0 -clock [get_clocks {report_clk}] -reference_pin [get_pins {u_report.held[300]$_DFF_P_/CLK}] [get_ports {m_axis_tready}]
