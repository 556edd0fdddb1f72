# Clock arrival at each sink, per corner and clock: the mean of the early and
# late rising arrival, as the port budgets count it. Flops are the registers
# that are not macros; SRAM and partition clock pins are reported apart.
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

proc block_instance {inst} {
  [[ord::get_db] findMaster [get_property $inst ref_name]] isBlock
}

proc clock_sinks {} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[block_instance $inst]} {
      lappend macros $pin
      continue
    }
    # clock gates drive clocks and are no sinks
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend flops $pin
    }
  }
  # pins of macros and blocks that the clock reaches
  foreach inst [get_cells *] {
    if {![block_instance $inst]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock] && $pin ni $macros} {
        lappend macros $pin
      }
    }
  }
  list $flops $macros
}

# {scene {clock {mean min max {macro_pin arrival ...}}}}
proc clock_arrivals {} {
  lassign [clock_sinks] flops macros
  set result {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set times {}
    foreach pin $flops {
      set arrival [rise_arrival $pin $name]
      if {[llength $arrival]} {
        dict lappend times {*}$arrival
      }
    }
    set macro_times {}
    foreach pin $macros {
      set arrival [rise_arrival $pin $name]
      if {[llength $arrival]} {
        dict lappend macro_times [lindex $arrival 0] [get_full_name $pin] [lindex $arrival 1]
      }
    }
    dict for {clock values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set clock_macros [expr {[dict exists $macro_times $clock] ? [dict get $macro_times $clock] : {}}]
      dict set result $name $clock [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $clock_macros]
    }
  }
  return $result
}

proc report_clock_arrivals {{file ""}} {
  set lines {}
  dict for {scene clocks} [clock_arrivals] {
    dict for {clock values} $clocks {
      lassign $values mean low high macros
      lappend lines [format "%s %s flops: mean %.3f, earliest %.3f (%+.3f), latest %.3f (%+.3f)" \
        $scene $clock $mean $low [expr {$low - $mean}] $high [expr {$high - $mean}]]
      foreach {pin time} $macros {
        lappend lines [format "%s %s macro %s: %.3f (%+.3f)" $scene $clock $pin $time [expr {$time - $mean}]]
      }
    }
  }
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
  }
  puts [join $lines \n]
}
