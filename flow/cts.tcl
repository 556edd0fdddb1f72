source flow/common.tcl
source flow/clock_arrivals.tcl
read_corner_views
read_db $::env(PLACED)
read_constraints
read_parasitic_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# SRAM clock pins lead the flops, so that the SRAMs' long input hold is met
# without a chain of delay cells on every address and data pin. The latency
# set here is built by the tree as skew and then removed.
set sram_clocks [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK && name !~ *BIST*"]
if {[llength $sram_clocks]} {
  set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clocks
}

# Hardened blocks are balanced by the insertion delay of their views. The
# top's own branches grow more than the short ones to the blocks between this
# estimate and extraction, so the blocks' clock pins (BLOCK_CLOCK_PINS) are
# asked that much later (BLOCK_CLOCK_DELAY, ns).
if {$::env(BLOCK_CLOCK_PINS) ne ""} {
  set_clock_latency $::env(BLOCK_CLOCK_DELAY) [get_pins $::env(BLOCK_CLOCK_PINS)]
}

# leaves drive at most 8 pins, the library's fanout limit
flow_clock_tree 8 $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $::env(STAGE_DIR)/clock_arrivals.rpt

# setup, then hold with a margin, at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# figures of the stage
estimate_parasitics -placement
report_clock_arrivals $::env(STAGE_DIR)/clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
write_metrics
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage cts
