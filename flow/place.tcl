source flow/common.tcl
read_views
read_db $::env(FLOORPLAN)
read_sdc $::env(SYNTH_SDC)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains are stitched here, by location, once a stitch script is given
if {$::env(POST_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(POST_GLOBAL_PLACE_TCL)
}

# electrical and setup repair at the slow corner, ideal clocks
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# figures of the stage
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
set metrics [open $::env(STAGE_DIR)/metrics.tcl w]
puts $metrics "set setup_wns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $metrics "set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts $metrics "set hold_wns [sta::format_time [sta::worst_slack_cmd min] 4]"
close $metrics
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage placed
