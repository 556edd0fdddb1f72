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

# clock transitions
# The trees' leaves aim at about 0.1 ns, and the SRAM clock pins, which
# lead the flops on longer branches, reach about 0.18 ns at the slow corner.
set_max_transition 0.25 -clock_path [all_clocks]

source [file join [file dirname [info script]] ure_top.ports.sdc]

# resets
# In test mode the reset ports pass the synchronizers and the line reset tree
# and clear the flops directly. The tester holds them inactive while scan_en
# is high and changes them only between shifts, on its own clock like every
# other input, so they are timed here as inputs of their domains at the shift
# period. Their recovery and removal checks stay, and the one-period bound of
# functional mode does not apply, since no synchronizer is in the path.
set_input_delay {*}$line -max 3.2 [get_ports rst_line_n]
set_input_delay {*}$line -min 0.1 [get_ports rst_line_n]
set_input_delay {*}$fabric -max 5.0 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0.1 [get_ports rst_fabric_n]
