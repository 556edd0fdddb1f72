# port environment
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set line [at_mean_arrival clk_line]
set fabric [at_mean_arrival clk_fabric]

# Outputs keep a hold margin for the chip (specification, Hold margins).
# The outside budget is 0.0 ns. The layout's hold repair sets
# output_hold_aim, because the partitions' registers move the flat timing's
# mean line arrival later than the top's own, and it is 0 elsewhere.
if {![info exists ::output_hold_aim]} {
  set ::output_hold_aim 0.0
}

# framers, west
set framer_inputs [get_ports {framer_data[*] framer_valid[*] framer_burst_start[*] framer_burst_end[*] framer_los[*] framer_lof[*]}]
set_input_delay {*}$line -max 2.9 $framer_inputs
set_input_delay {*}$line -min 0.1 $framer_inputs

# packet buffer manager, east
set_input_delay {*}$line -max 3.2 [get_ports pbm_ready]
set_input_delay {*}$line -min 0.1 [get_ports pbm_ready]
set pbm_outputs [get_ports {pbm_valid pbm_data[*] pbm_byte_enable[*] pbm_stream[*] pbm_start pbm_end pbm_abort}]
set_output_delay {*}$line -max 3.2 $pbm_outputs
set_output_delay {*}$line -min [expr {0.0 - $::output_hold_aim}] $pbm_outputs

# registers, north
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.1 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min [expr {0.0 - $::output_hold_aim}] $ahb_outputs

# scan chains, timed like the framer and packet buffer ports
# chains 0 to 22 hold line-domain flops and chain 23 the fabric domain
set line_scan_in {}
set line_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend line_scan_in "scan_in\[$chain\]"
  lappend line_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$line -max 2.9 [get_ports $line_scan_in]
set_input_delay {*}$line -min 0.1 [get_ports $line_scan_in]
set_output_delay {*}$line -max 3.2 [get_ports $line_scan_out]
set_output_delay {*}$line -min [expr {0.0 - $::output_hold_aim}] [get_ports $line_scan_out]
set_input_delay {*}$fabric -max 5.0 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0.1 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max 5.0 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min [expr {0.0 - $::output_hold_aim}] [get_ports {scan_out[23]}]

# clock domain crossings
# Every path between the two clocks ends in a two-stage synchronizer or in a
# request and acknowledge handshake, so it is bounded by one line period and
# skew is not counted.
set_max_delay 6.43 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_fabric]
# the same bound, fabric to line
set_max_delay 6.43 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_line]
# synchronizers sample asynchronously, so the crossings have no hold check
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_fabric]
# the same, fabric to line
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_line]
