create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
