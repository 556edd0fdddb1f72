# laypnr's own commands and options behind the layout steps; the scripts in
# flow/ call these procs and keep to OpenROAD's commands otherwise

# estimates follow the extraction rules
proc flow_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# nets of ports under case analysis (test_mode) are buffered too
proc flow_repair_design {} {
  repair_design -case_ports
}

# A latency set on a clock pin is built as skew and then removed, and the
# tree keeps to the skew bound rather than spending it on timing.
proc flow_clock_tree {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -latency_as_skew
}

# Overflow of a global route: the total of the table that a full route
# prints, or the note that an incremental one leaves where tracks are short.
proc flow_route_overflow {text} {
  set overflow ""
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
      set overflow $total
    } elseif {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> tracks]} {
      set overflow $tracks
    }
  }
  if {$overflow eq ""} {
    error "no overflow figure in the global route's report"
  }
  return $overflow
}

# the router's markers on the routed design, written to a report
proc flow_route_markers {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# opens, dead ends and rings of the wiring, by metal alone
proc flow_wiring_faults {} {
  check_wiring
}

# rounds of repair on extracted wires, each routed again incrementally;
# slew and capacitance are repaired with the margins given in percent
proc flow_timing_eco {rounds setup_margin hold_margin rules {slew_margin 0} {cap_margin 0}} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# The session's optimization effort (PNR_EFFORT: low, normal, high or top),
# which the database does not keep, so every stage sets it again; high adds
# rounds of setup repair and places again after new logic.
if {[info exists ::env(PNR_EFFORT)] && $::env(PNR_EFFORT) ne ""} {
  set_effort $::env(PNR_EFFORT)
}
