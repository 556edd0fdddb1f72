# line clock
create_clock -name clk_line -period 6.43 [get_ports clk_line]
set_clock_uncertainty -setup 0.19 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks clk_line]

# functional mode: scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# functional mode: test bypasses of clock gates and reset synchronizers off
set_case_analysis 0 [get_ports test_mode]

# clock transitions
# The trees' leaves aim at about 0.1 ns, and the SRAM clock pins, which
# lead the flops on longer branches, reach about 0.18 ns at the slow corner.
set_max_transition 0.25 -clock_path [all_clocks]

source [file join [file dirname [info script]] ure_partition.ports.sdc]
