# line clock at the scan shift rate
create_clock -name clk_line -period 40.0 [get_ports clk_line]
set_clock_uncertainty -setup 0.19 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks clk_line]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# clock transitions
# The trees' leaves aim at about 0.1 ns, and the SRAM clock pins, which
# lead the flops on longer branches, reach about 0.18 ns at the slow corner.
set_max_transition 0.25 -clock_path [all_clocks]

source [file join [file dirname [info script]] ure_partition.ports.sdc]
