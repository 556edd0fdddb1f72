source flow/common.tcl
read_corner_views
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
read_parasitic_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# diodes beside the pins of hardened blocks, whose abstracts carry no antenna values
if {$::env(BLOCK_ANTENNAS) ne ""} {
  source $::env(BLOCK_ANTENNAS)
}

# First routes, then repairs on them. The repaired design is routed afresh,
# so that the overflow is read from a full report, and where its detours
# move the worst paths further rounds of repair follow (GRT_REPAIR_ROUNDS).
# An overflow stops the next stage, not this one.
set_layer_adjustments
global_route -allow_congestion
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_hold $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental

  with_output_to_variable report {
    global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
  }
  puts $report
  estimate_parasitics -global_routing
  puts "global route, round $round"
  report_worst_slack -max
}
set overflow [flow_route_overflow $report]

# The full route moves wires that the repairs saw, and a weak gate can be
# left on a detour around an SRAM. Where GRT_FINAL_REPAIR is set, slew and
# capacitance are mended once more on incremental routes, whose overflow
# replaces the full route's if it reports one. The fanout buffers that this
# repair adds can sit on a critical net (an engine's CRC fell from +0.19 to
# -0.65 ns behind a chain of sg13g2_buf_1), so setup is repaired after it.
if {$::env(GRT_FINAL_REPAIR)} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  with_output_to_variable report {
    global_route -end_incremental
  }
  puts $report
  if {[regexp {GRT-9010} $report]} {
    set overflow [flow_route_overflow $report]
  }
}

# antennas, with diodes, on the global routes
with_output_to_variable report {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
}
puts $report
if {[regexp {GRT-9010} $report]} {
  set overflow [expr {$overflow + [flow_route_overflow $report]}]
}
check_placement -verbose
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

# figures of the stage
estimate_parasitics -global_routing
source flow/clock_arrivals.tcl
report_clock_arrivals $::env(STAGE_DIR)/clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
write_metrics [dict create overflow $overflow antenna_violations $antennas]
puts "global route: overflow $overflow, antenna violations $antennas"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage grt
