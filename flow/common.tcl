proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# slow and fast corners in one session, for the repairs behind the clock tree
proc read_corner_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# The flow leaves scan_en free, so that the shift paths from Q to the next
# SCD get hold repair too. Sign-off's modes hold it by case analysis.
proc read_constraints {{hold_aim 0}} {
  set ::output_hold_aim [expr {$hold_aim ? $::env(OUTPUT_HOLD_AIM) : 0.0}]
  read_sdc $::env(SYNTH_SDC)
  unset_case_analysis [get_ports scan_en]
}

# Hold repair in two passes. Every path but the scan shift paths keeps
# HOLD_SLACK_MARGIN, then the shift paths, from Q to the next SCD, keep
# SCAN_HOLD_SLACK_MARGIN. A chain hop between neighbours on two clock
# branches takes a buffer for most of a 0.1 ns margin, and at that margin
# these buffers made three quarters of the top's hold buffer area.
proc repair_hold {setup_margin} {
  set scan_inputs [get_pins -hierarchical */SCD]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -setup_margin $setup_margin
}

# the platform's layer values first, then the extraction rules, which
# estimates then follow
proc read_parasitic_rules {} {
  source $::env(RC_SCRIPT)
  flow_extraction_rules $::env(RCX_RULES)
}

# The platform's RC script sets the vias to a tenth of the kit's resistance
# (2 ohm for Via1 where the technology LEF has 20), in the cut layers that the
# extractor reads. Extraction takes the LEF's values instead, as sign-off does.
proc kit_via_resistances {} {
  set values {}
  set layer ""
  set cut 0
  set lef [open $::env(TECH_LEF)]
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {![dict size $values]} {
    error "no cut layer with a resistance in $::env(TECH_LEF)"
  }
  set tech [ord::get_db_tech]
  dict for {layer ohms} $values {
    [$tech findLayer $layer] setResistance $ohms
  }
  return $values
}

# Capacitance of each corner: the nominal extraction times the spread that
# sign-off applies (SPEF_FACTORS: CORNER:FACTOR ...), one SPEF a corner
proc corner_spef {spef corner {folder ""}} {
  if {$folder eq ""} {
    set folder [file dirname $spef]
  }
  foreach entry $::env(SPEF_FACTORS) {
    lassign [split $entry :] name factor
    if {$name eq $corner} {
      set out [file join $folder "[file rootname [file tail $spef]]_$corner.spef"]
      exec python3 flow/spef_corner.py --spef $spef --factor $factor --out $out
      return $out
    }
  }
  error "no capacitance factor for corner $corner in SPEF_FACTORS"
}

# extracted wires for the timer, through a SPEF file that stays beside the
# stage, and a scaled copy for each corner of the session
proc extract_for_timing {spef} {
  kit_via_resistances
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set copy [corner_spef $spef $corner]
    read_spef -corner $corner $copy
    file delete $copy
  }
}

# routing capacity held back per layer (ROUTING_LAYER_ADJUSTMENTS: LAYER SHARE ...)
proc set_layer_adjustments {} {
  foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}

proc write_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}

# worst slack of one corner over all path groups, from the timer's summary
proc corner_slack {scene delay} {
  with_output_to_variable text {report_checks -scenes $scene -path_delay $delay -format slack_only}
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    error "no slack in the timer's summary of $scene $delay"
  }
  tcl::mathfunc::min {*}$slacks
}

# figures of a stage, for the run table: setup and hold over both corners,
# and each corner's worst slack
proc write_metrics {{extra {}}} {
  set metrics [open $::env(STAGE_DIR)/metrics.tcl w]
  dict for {name value} $extra {
    puts $metrics [list set $name $value]
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $metrics "set setup_wns_$corner [corner_slack $corner max]"
    puts $metrics "set hold_wns_$corner [corner_slack $corner min]"
  }
  puts $metrics "set setup_wns [sta::format_time [sta::worst_slack_cmd max] 4]"
  puts $metrics "set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
  puts $metrics "set hold_wns [sta::format_time [sta::worst_slack_cmd min] 4]"
  puts $metrics "set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 4]"
  set area 0.0
  set hold_area 0.0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $metrics "set cell_area [format %.0f $area]"
  puts $metrics "set hold_buffer_area [format %.0f $hold_area]"
  close $metrics
}

source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)
