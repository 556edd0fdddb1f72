# line clock at the scan shift rate
create_clock -name clk_line -period 40.0 [get_ports clk_line]
set_clock_uncertainty -setup 0.19 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks clk_line]

# fabric clock at the scan shift rate
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.19 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ure_top.ports.sdc]
