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
set outside [at_mean_arrival clk_line]

# framers
# The top passes the framer ports straight to the partition's west edge, so
# the outside gets the top's 2.9 ns plus 0.1 ns of top wire and port buffer.
set framer_inputs [get_ports {framer_data[*] framer_valid[*] framer_burst_start[*] framer_burst_end[*] framer_los[*] framer_lof[*]}]
set_input_delay {*}$outside -max 3.0 $framer_inputs
set_input_delay {*}$outside -min 0.1 $framer_inputs

# fragments, configuration and events to and from the top
# Both ends of these ports are registered, in the partition and in the top,
# and joined by the channel wire. The period less 1.0 ns for that wire leaves
# 5.43 ns, split evenly, so each side owns 2.715 ns and the outside of a port
# gets 6.43 - 2.715 = 3.7 ns. The fastest outside path is a clock-to-output
# with no wire (0.1 ns in, 0.0 ns out).
set top_inputs [get_ports {rst_line_n frag_ready cfg_port_enable[*] cfg_window_base[*]}]
set_input_delay {*}$outside -max 3.7 $top_inputs
set_input_delay {*}$outside -min 0.1 $top_inputs
set top_outputs [get_ports {frag_valid frag_data[*] frag_desc[*] sweep_busy event_*}]
set_output_delay {*}$outside -max 3.7 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# scan chains, registered in the top like the fragment ports
set_input_delay {*}$outside -max 3.7 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
