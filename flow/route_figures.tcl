# Router markers from its own check, wiring faults by metal, and signal nets
# that have pins to join and no wire.
proc route_faults {} {
  flow_route_markers $::env(STAGE_DIR)/drc.rpt
  set handle [open $::env(STAGE_DIR)/drc.rpt]
  set drc 0
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr drc
    }
  }
  close $handle
  set wiring [flow_wiring_faults]
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      puts "unrouted net [$net getName]"
    }
  }
  puts "route: $drc router markers, $wiring wiring faults, $unrouted unrouted nets"
  dict create drc_count $drc wiring_faults $wiring unrouted_nets $unrouted
}
