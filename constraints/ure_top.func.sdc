# line clock
create_clock -name clk_line -period 6.43 [get_ports clk_line]
set_clock_uncertainty -setup 0.19 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks clk_line]

# fabric clock
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.19 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# functional mode: scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# functional mode: test bypasses of clock gates and reset synchronizers off
set_case_analysis 0 [get_ports test_mode]

# clock transitions
# The trees' leaves aim at about 0.1 ns, and the SRAM clock pins, which
# lead the flops on longer branches, reach about 0.18 ns at the slow corner.
set_max_transition 0.25 -clock_path [all_clocks]

source [file join [file dirname [info script]] ure_top.ports.sdc]

# resets
# Both resets are asserted asynchronously and released through a reset
# synchronizer, so the release only needs a bound of one line period and no
# hold check.
set_max_delay 6.43 -ignore_clock_latency -from [get_ports {rst_line_n rst_fabric_n}]
# hold is left to the reset synchronizers, see above
set_false_path -hold -from [get_ports {rst_line_n rst_fabric_n}]
