source flow/common.tcl
read_views
read_db $::env(FLOORPLAN)
read_constraints
read_parasitic_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# global placement, kept out of the strip of rows that holds the ports'
# buffers (PORT_STRIP wide, on the core's west edge)
set block [ord::get_db_block]
set strip_blockage ""
if {[info exists ::env(PORT_STRIP)]} {
  set core [$block getCoreArea]
  set strip_right [expr {[$core xMin] + round($::env(PORT_STRIP) * [$block getDbUnitsPerMicron])}]
  set strip_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_right [$core yMax]]
}
# The channels between the top's SRAM pairs open only to the west, so every
# route of their cells leaves that way; rows over the SRAM column, and a band
# SRAM_COLUMN_MOUTH wide west of it, are filled at most to
# SRAM_COLUMN_DENSITY percent.
set column_blockage ""
if {[info exists ::env(SRAM_COLUMN_DENSITY)]} {
  set core [$block getCoreArea]
  set column_west [$core xMax]
  foreach inst [$block getInsts] {
    if {[string match RM_* [[$inst getMaster] getName]]} {
      set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    }
  }
  set mouth 0
  if {[info exists ::env(SRAM_COLUMN_MOUTH)]} {
    set mouth [expr {round($::env(SRAM_COLUMN_MOUTH) * [$block getDbUnitsPerMicron])}]
  }
  set column_blockage [odb::dbBlockage_create $block [expr {$column_west - $mouth}] [$core yMin] [$core xMax] [$core yMax]]
  $column_blockage setMaxDensity $::env(SRAM_COLUMN_DENSITY)
}
set placement_options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {[info exists ::env(GPL_ROUTABILITY_DRIVEN)] && $::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
if {$strip_blockage ne ""} {
  odb::dbBlockage_destroy $strip_blockage
}
if {$column_blockage ne ""} {
  odb::dbBlockage_destroy $column_blockage
}

# scan chains, stitched by location
if {$::env(POST_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(POST_GLOBAL_PLACE_TCL)
  global_connect
}

# electrical and setup repair at the slow corner, ideal clocks
estimate_parasitics -placement
buffer_ports
# scan_en and test_mode get their buffer trees here too
flow_repair_design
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
write_metrics
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage placed
