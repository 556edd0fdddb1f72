create_clock -name clk_line -period 6.43 [get_ports clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks clk_line]
set_input_delay -clock clk_line 1.0 [get_ports data_in]
set_output_delay -clock clk_line 1.0 [get_ports frag_any]
set_load 0.020 [get_ports frag_any]
# clock tree slew limit, which the heavy wire breaks
set_max_transition 0.5 -clock_path [get_clocks clk_line]
