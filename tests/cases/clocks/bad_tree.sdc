create_clock -name clk -period 941 [get_ports clk]
create_clock -name axi_clk -period 1882 [get_ports axi_clk]
