source flow/common.tcl
read_corner_views
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
read_parasitic_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

kit_via_resistances

# Rounds of setup, hold and limit repair on extracted wires, each routed
# again where cells changed. Rounds that leave timing worse are taken back.
# The shift paths come last, with their own hold margin, as in repair_hold.
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
set scan_inputs [get_pins -hierarchical */SCD]
set_false_path -hold -to $scan_inputs
flow_timing_eco $::env(ECO_ROUNDS) $setup_margin $::env(HOLD_SLACK_MARGIN) $::env(RCX_RULES) \
  $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
unset_path_exceptions -hold -to $scan_inputs
flow_timing_eco $::env(ECO_ROUNDS) $setup_margin $::env(SCAN_HOLD_SLACK_MARGIN) $::env(RCX_RULES) \
  $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
check_placement -verbose
source flow/route_figures.tcl
set faults [route_faults]
write_stage eco

# figures of the stage
extract_for_timing $::env(STAGE_DIR)/eco.spef
source flow/clock_arrivals.tcl
report_clock_arrivals $::env(STAGE_DIR)/clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
write_metrics $faults
report_worst_slack -max
report_worst_slack -min
report_tns
