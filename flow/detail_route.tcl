source flow/common.tcl

# Detailed routing starts only from global routes without overflow and with
# setup nearly met, since it takes most of the run and mends neither. A
# trial may allow some overflow (ROUTE_OVERFLOW tracks).
source [file join [file dirname $::env(GRT_DB)] metrics.tcl]
if {$overflow > $::env(ROUTE_OVERFLOW)} {
  error "the global routes overflow by $overflow tracks: detailed routing is not started"
}
if {$setup_wns < -$::env(ROUTE_SETUP_MISS)} {
  error "setup misses by [expr {-$setup_wns}] ns at global route, more than $::env(ROUTE_SETUP_MISS) ns: detailed routing is not started"
}

read_corner_views
read_db $::env(GRT_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitic_rules
set_dont_use $::env(DONT_USE_CELLS)

detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
source flow/route_figures.tcl
set faults [route_faults]

# the database and DEF before extraction, which drops the router's patches
write_stage routed

extract_for_timing $::env(STAGE_DIR)/routed.spef
source flow/clock_arrivals.tcl
report_clock_arrivals $::env(STAGE_DIR)/clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
write_metrics $faults
report_worst_slack -max
report_worst_slack -min
report_tns
