source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)
source flow/common.tcl
read_corner_views
read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
read_parasitic_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_layer_adjustments
kit_via_resistances

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

# nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# old cones and registers out
foreach name [concat $eco_remove $eco_remove_registers] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# scan chains closed over each register that went
foreach join $eco_scan_joins {
  lassign $join output_name scan_name
  set output [find_net $output_name]
  set scan [find_net $scan_name]
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $scan
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan
  }
  touch $scan
}

foreach name $eco_dead_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# new cells, nets and registers
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
set new_names [dict create]
foreach cell [concat $eco_cells $eco_registers] {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the libraries"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
  dict set new_names $name 1
}
foreach connection [concat $eco_connections $eco_rewire] {
  lassign $connection inst_name pin net_name
  set net [find_net $net_name]
  if {$inst_name eq ""} {
    set bterm [$block findBTerm $pin]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $inst_name has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# New cells start where the plan puts them, beside what they connect to,
# and registers then take the leaf clock net of the nearest register on the
# same clock.
foreach inst $new_cells {
  $inst setLocation {*}[dict get $eco_locations [$inst getName]]
  $inst setPlacementStatus PLACED
}

# The tree's leaves keep the library's fanout limit. Where every leaf of the
# module's registers is full, a sibling leaf of the same branch with room
# serves. Where none has room, the nearest of the module's fullest leaves
# takes one sink over the limit, which the stage's electrical report lists.
set leaf_fanout 8
proc leaf_sinks {net} {
  expr {[llength [$net getITerms]] - 1}
}
proc nearest_leaf {nets x y} {
  set nearest ""
  set best 0
  foreach net $nets {
    if {[leaf_sinks $net] >= $::leaf_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
    }
  }
  return $nearest
}
dict for {name candidates} $eco_clock_candidates {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  set leaves {}
  foreach candidate $candidates {
    set candidate_inst [find_inst $candidate]
    lappend leaves [[$candidate_inst findITerm CLK] getNet]
    lassign [$candidate_inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $candidate
      set best $distance
    }
  }
  set clock [nearest_leaf [lsort -unique $leaves] $x $y]
  if {$clock eq ""} {
    set own [[[find_inst $nearest] findITerm CLK] getNet]
    set siblings {}
    foreach iterm [$own getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
            foreach branch [$parent getITerms] {
              foreach output [[$branch getInst] getITerms] {
                set leaf [$output getNet]
                if {[$output isOutputSignal] && $leaf ne "NULL" && $leaf ne $parent && [$leaf getSigType] eq "CLOCK"} {
                  lappend siblings $leaf
                }
              }
            }
          }
        }
      }
    }
    set clock [nearest_leaf [lsort -unique $siblings] $x $y]
  }
  if {$clock eq ""} {
    # any leaf of the same tree with room, the nearest first
    set tree [regsub {^clknet_leaf_[0-9]+_} [[lindex $leaves 0] getName] ""]
    set others {}
    foreach net [$block getNets] {
      if {[string match "clknet_leaf_*_$tree" [$net getName]]} {
        lappend others $net
      }
    }
    set clock [nearest_leaf $others $x $y]
  }
  if {$clock eq ""} {
    set fewest [tcl::mathfunc::min {*}[lmap leaf $leaves {leaf_sinks $leaf}]]
    set limit $leaf_fanout
    set leaf_fanout [expr {$fewest + 1}]
    set clock [nearest_leaf [lsort -unique $leaves] $x $y]
    set leaf_fanout $limit
    puts "eco: no leaf near $name has room, [$clock getName] takes [expr {[leaf_sinks $clock] + 1}] sinks"
  }
  [$inst findITerm CLK] connect $clock
  touch $clock
  puts "eco: $name clocked by [$clock getName], from $nearest"
  if {[dict exists $eco_reset_nets $name $nearest]} {
    set reset [$inst findITerm RESET_B]
    touch [$reset getNet]
    $reset disconnect
    set reset_net [find_net [dict get $eco_reset_nets $name $nearest]]
    $reset connect $reset_net
    touch $reset_net
  }
}

# Legalize the new cells alone. Every other cell stays locked through the
# repairs too, but those that the repairs may resize.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# routes of the touched nets
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $new_cells] cells added, [expr {[llength $eco_remove] + [llength $eco_remove_registers]}] removed, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# Setup and hold of the touched paths, with the release's margins; the
# shift paths come last with their own hold margin, as in the release. The
# release's own paths below those margins stay as they are: every cell and
# net is held but the new cells and the nets whose pins changed, with the
# cells that drive them, and the clock tree is held whole.
set held_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_before $inst 1
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set held_before $net 1
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
foreach inst $new_cells {
  $inst setDoNotTouch 0
}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $driver setDoNotTouch 0
      if {[$driver getPlacementStatus] eq "LOCKED" && [dict get $status [$driver getName]] eq "PLACED"} {
        $driver setPlacementStatus PLACED
      }
    }
  }
}
set scan_inputs [get_pins -hierarchical */SCD]
set_false_path -hold -to $scan_inputs
flow_timing_eco $::env(ECO_ROUNDS) $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(RCX_RULES) \
  $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
unset_path_exceptions -hold -to $scan_inputs
flow_timing_eco $::env(ECO_ROUNDS) $::env(SETUP_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN) $::env(RCX_RULES) \
  $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch [dict exists $held_before $object]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# fill cells only: the kit's decap cells break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/route_figures.tcl
set faults [route_faults]
write_stage final

# what changed against the release, by cell
set changes [open $::env(STAGE_DIR)/cells.txt w]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  dict set after $name 1
  if {![dict exists $before $name]} {
    puts $changes "added $name $master"
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {$old_master ne $master} {
    puts $changes "resized $name $old_master $master"
  }
  if {$old_location ne [$inst getLocation]} {
    puts $changes "moved $name $old_location [$inst getLocation]"
  }
}
dict for {name value} $before {
  if {![dict exists $after $name] && ![string match sg13g2_fill_* [lindex $value 0]]} {
    puts $changes "removed $name [lindex $value 0]"
  }
}
close $changes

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
