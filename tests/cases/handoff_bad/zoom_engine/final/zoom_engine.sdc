create_clock -name clk -period 888.9 [get_ports clk]
