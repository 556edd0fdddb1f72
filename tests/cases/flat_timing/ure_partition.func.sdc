create_clock -name clk_line -period 6.43 [get_ports clk_line]
