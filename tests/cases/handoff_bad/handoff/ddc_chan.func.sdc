create_clock -name clk -period 8.47 [get_ports clk]
