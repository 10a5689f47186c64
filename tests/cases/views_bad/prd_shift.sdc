create_clock -name shift_clk -period 40.0000 [get_ports {core_clk fe_clk}]
