create_clock -name core_clk -period 8.3330 [get_ports {core_clk}]
create_clock -name fe_clk -period 32.5520 [get_ports {fe_clk}]
