create_clock -name core_clk -period 813.8 [get_ports {core_clk}]
