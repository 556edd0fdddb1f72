source flow/common.tcl
read_corner_views
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitic_rules

# fill cells only: the kit's decap cells break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/route_figures.tcl
set faults [route_faults]
write_stage final

# hand-off: netlist without fill, extracted wires and the constraints as read
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/final.v
extract_for_timing $::env(STAGE_DIR)/final.spef
write_sdc $::env(STAGE_DIR)/final.sdc

# figures of the stage
source flow/clock_arrivals.tcl
report_clock_arrivals $::env(STAGE_DIR)/clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
write_metrics $faults
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
