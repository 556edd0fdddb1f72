# Flat timing of ure_top with every partition in place, in one mode at one
# corner. Exits 1 when a target is missed and 2 when an input can't be read.

set results {}
set failures 0

proc result {ok what detail} {
  global results failures
  if {!$ok} {
    incr failures
  }
  set line "[expr {$ok ? "PASS" : "FAIL"}] $::env(FLAT_MODE)/$::env(FLAT_CORNER) $what: $detail"
  lappend results $line
  puts $line
}

proc give_up {message} {
  puts "FAIL $::env(FLAT_MODE)/$::env(FLAT_CORNER) input: $message"
  exit 2
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# inputs
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    give_up "$::env($name) does not exist; the final layouts and their parasitics come from the flow's final stage and sign-off's extraction"
  }
}
foreach path [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS)] {
  if {![file isfile $path]} {
    give_up "$path does not exist"
  }
}
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

# partition instances, by master, from the top's netlist
set netlist [read_text $::env(FLAT_TOP_NETLIST)]
set written {}
foreach {match name} [regexp -all -inline -line {^\s*ure_partition\s+(\\\S+|\S+)\s*\(} $netlist] {
  lappend written $name
}
if {[llength $written] != 4} {
  give_up "the top's netlist has [llength $written] ure_partition instances, not 4"
}

# read_spef -path finds no instance whose name holds brackets or dots, so
# copies of the top's netlist and parasitics name them u_partition_0 to 3
set parasitics [read_text $::env(FLAT_TOP_SPEF)]
set partitions {}
foreach name [lsort $written] {
  set plain [string trimleft $name \\]
  set index [llength $partitions]
  regexp {\[(\d+)\]} $plain -> index
  set instance u_partition_$index
  if {$instance in $partitions} {
    give_up "two partition instances map to $instance"
  }
  lappend partitions $instance
  set netlist [regsub -all -line "^(\\s*ure_partition\\s+)[regsub -all {\W} $name {\\&}](\\s)" $netlist "\\1$instance\\2"]
  set escaped [regsub -all {[^A-Za-z0-9_]} $plain {\\&}]
  set parasitics [string map [list $escaped $instance] $parasitics]
  puts "partition $plain is timed as $instance"
}
set top_netlist [file join $report_dir top.v]
set top_parasitics [file join $report_dir top.spef]
foreach {path text} [list $top_netlist $netlist $top_parasitics $parasitics] {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# design, linked through the partitions' netlist
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $top_netlist
if {[catch {link_design -hier ure_top} message]} {
  give_up "the netlists do not link: $message"
}

# constraints as after the clock tree, so that port budgets count from the
# mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics: the top's own, then each partition's under its instance
if {[catch {read_spef $top_parasitics} message]} {
  give_up "the top's parasitics: $message"
}
foreach instance $partitions {
  if {[catch {read_spef -path $instance $::env(FLAT_PARTITION_SPEF)} message]} {
    give_up "the parasitics of $instance: $message"
  }
}
# A net left without parasitics would be timed as an ideal wire. A driver
# with nothing to drive (a cell that the repair left dangling) times nothing,
# so it is only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no parasitic annotation summary"
}
set loaded {}
set dangling 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    give_up "unannotated driver $name is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
result [expr {![llength $loaded]}] "parasitics" \
  "[llength $loaded] loaded drivers unannotated[expr {[llength $loaded] ? ", such as [lindex $loaded 0]" : ""}], $dangling with no load"

# setup and hold over every path of both levels
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/hold.rpt
set setup [sta::format_time [sta::worst_slack_cmd max] 4]
set hold [sta::format_time [sta::worst_slack_cmd min] 4]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 4]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 4]
result [expr {$setup >= 0}] "setup" [format "worst slack %.3f ns, total negative %.3f ns" $setup $setup_tns]
result [expr {$hold >= 0}] "hold" [format "worst slack %.3f ns, total negative %.3f ns" $hold $hold_tns]

# registers and macros of each level
set partition_sinks {}
set top_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match "sg13g2_*lgcp*" [get_property [$pin instance] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set inside 0
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set inside 1
    }
  }
  if {$inside} {
    lappend partition_sinks $pin
  } else {
    lappend top_sinks $pin
  }
}
if {![llength $partition_sinks] || ![llength $top_sinks]} {
  give_up "[llength $partition_sinks] partition and [llength $top_sinks] top clock pins found"
}

# hold on every path from a partition into the top
set top_data {}
set partition_data {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set inside 0
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set inside 1
    }
  }
  if {$inside} {
    lappend partition_data $pin
  } else {
    lappend top_data $pin
  }
}
set crossing [find_timing_paths -path_delay min -from $partition_sinks -to $top_data \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set crossing_worst ""
set crossing_failing 0
foreach path $crossing {
  set slack [get_property $path slack]
  if {$crossing_worst eq "" || $slack < $crossing_worst} {
    set crossing_worst $slack
  }
  if {$slack < 0} {
    incr crossing_failing
  }
}
report_checks -path_delay min -from $partition_sinks -to $top_data -group_path_count 10 \
  -format full_clock_expanded > $report_dir/hold_partition_to_top.rpt
if {![llength $crossing]} {
  result 0 "hold, partition to top" "no path found"
} else {
  result [expr {$crossing_failing == 0}] "hold, partition to top" \
    [format "%d endpoints, worst slack %.3f ns, %d failing" [llength $crossing] $crossing_worst $crossing_failing]
}

# least hold slack of each class of path against its planned margin
proc least_hold {args} {
  set worst ""
  set where ""
  foreach path [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $where]
}

set classes [list \
  inputs [least_hold -from [all_inputs -no_clocks]] 0.0 \
  outputs [least_hold -to [all_outputs]] $::env(FLAT_HOLD_OUTPUT_MARGIN) \
  "partition to top" [least_hold -from $partition_sinks -to $top_data] $::env(FLAT_HOLD_BOUNDARY_MARGIN) \
  "top to partition" [least_hold -from $top_sinks -to $partition_data] $::env(FLAT_HOLD_BOUNDARY_MARGIN) \
  "inside the top" [least_hold -from $top_sinks -to $top_data] 0.0 \
  "inside a partition" [least_hold -from $partition_sinks -to $partition_data] 0.0]
foreach {class least margin} $classes {
  lassign $least worst where
  if {$worst eq ""} {
    result 0 "hold margin, $class" "no path found"
  } else {
    result [expr {$worst >= $margin}] "hold margin, $class" \
      [format "least slack %.3f ns at %s, planned margin %.2f ns" $worst $where $margin]
  }
}

# insertion delay and skew of each clock over the flops and SRAM clock pins
# of both levels, by the late rising arrival
set arrivals {}
set handle [open $report_dir/clock_arrivals.tsv w]
puts $handle "pin\tclock\tlate_rise_ns\tearly_rise_ns"
foreach pin [concat $top_sinks $partition_sinks] {
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    dict lappend arrivals $name $late
    puts $handle "[get_full_name $pin]\t$name\t$late\t$early"
  }
}
close $handle
foreach clock [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $clock]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  result [expr {$latest <= $::env(FLAT_MAX_INSERTION)}] "insertion delay $clock" \
    [format "%.3f ns at most over %d clock pins, limit %.2f ns" $latest [llength $times] $::env(FLAT_MAX_INSERTION)]
  result [expr {$latest - $earliest <= $::env(FLAT_MAX_SKEW)}] "skew $clock" \
    [format "%.3f ns (%.3f to %.3f ns), limit %.2f ns" [expr {$latest - $earliest}] $earliest $latest $::env(FLAT_MAX_SKEW)]
}
foreach clock [all_clocks] {
  if {![dict exists $arrivals [get_property $clock name]]} {
    result 0 "clock [get_property $clock name]" "reaches no register"
  }
}

# Clock-path slew limit of the constraints (set_max_transition -clock_path),
# read from the mode's SDC files and those that they source, of both levels.
set limit ""
set pending [concat $::env(FLAT_SDC) $::env(FLAT_PARTITION_SDC)]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending path]
  if {$path in $seen} {
    continue
  }
  lappend seen $path
  if {![file isfile $path]} {
    give_up "$path does not exist"
  }
  set text [read_text $path]
  foreach {match sourced} [regexp -all -inline {source\s+.*?([\w.]+\.sdc)} $text] {
    lappend pending [file join [file dirname $path] $sourced]
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*([\d.]+)} $line -> value]} {
        give_up "unparsed clock slew limit in $path: $line"
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
}

# slew at every pin of the clock network: tree buffers, gates, and sinks
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} {
    lappend tree_pins $pin
  }
}
set worst_slew 0.0
set worst_pin ""
set over 0
set handle [open $report_dir/clock_slews.tsv w]
puts $handle "pin\tslew_ns"
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  puts $handle "[get_full_name $pin]\t$slew"
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
  }
}
close $handle
if {![llength $tree_pins]} {
  result 0 "clock slew" "no clock pin found"
} elseif {$limit eq ""} {
  puts [format "NOTE $::env(FLAT_MODE)/$::env(FLAT_CORNER) clock slew: no set_max_transition -clock_path in the constraints, so not judged; worst %.3f ns at %s over %d pins" \
    $worst_slew $worst_pin [llength $tree_pins]]
} else {
  result [expr {$over == 0}] "clock slew" [format "worst %.3f ns at %s, %d of %d pins over %.3f ns" \
    $worst_slew $worst_pin $over [llength $tree_pins] $limit]
}

set handle [open $report_dir/results.txt w]
puts $handle [join $results \n]
close $handle
exit [expr {$failures ? 1 : 0}]
