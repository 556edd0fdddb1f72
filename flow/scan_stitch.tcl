# Scan chains by location, after the first global placement. Each clock
# domain gets its own chains (SCAN_CHAINS holds CLOCK_PORT:INDEX words), so
# that no chain mixes clocks. A domain is cut into bands across the edge
# that holds the scan ports, one band a chain, and each band is walked as a
# serpentine of strips that leaves from that edge and comes back to it.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# the clock port behind a clock pin, through clock buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      error "scan stitch: clock of [[$iterm getInst] getName] passes [$inst getName] ([[$inst getMaster] getName]), which has no clock or buffer input"
    }
    set net [$next getNet]
  }
  error "scan stitch: clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_term {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan stitch: [$inst getName] has no clock from a port"
  }
  dict lappend domains $port $inst
}

# Synchronizer first stages (SCAN_SYNC_FIRST holds regular expressions of
# their names) travel with the flop that they feed, so that no chain ends on
# a first stage and its Q reaches only its own second stage.
proc is_buffer_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  return [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
}

set first_patterns $::env(SCAN_SYNC_FIRST)
set followers {}
set followed {}
foreach {port flops} $domains {
  foreach inst $flops {
    set name [$inst getName]
    set first 0
    foreach pattern $first_patterns {
      if {[regexp -- $pattern $name]} {
        set first 1
      }
    }
    if {!$first} {
      continue
    }
    # timing-driven placement can put a buffer after the first stage
    set nets [list [[$inst findITerm Q] getNet]]
    set second ""
    while {[llength $nets] > 0 && $second eq ""} {
      set nets [lassign $nets q_net]
      foreach load [$q_net getITerms] {
        set load_inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [scan_flop $load_inst]} {
          set second $load_inst
        } elseif {[$load isInputSignal] && [is_buffer_cell [[$load_inst getMaster] getName]]} {
          foreach output [$load_inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$second eq ""} {
      error "scan stitch: synchronizer stage $name drives no second stage"
    }
    dict set followers $name $second
    dict set followed [$second getName] 1
  }
}
puts "scan stitch: [dict size $followers] synchronizer first stages kept ahead of their second stage"

# the scan ports' edge decides the axes: bands are cut across it, strips run away from it
set die [$block getDieArea]
set chains_by_clock {}
foreach word $::env(SCAN_CHAINS) {
  lassign [split $word :] port index
  dict lappend chains_by_clock $port $index
}
set first_index [lindex [dict get $chains_by_clock [lindex [dict keys $chains_by_clock] 0]] 0]
set pin_box [[lindex [[port_term $block "scan_in\[$first_index\]"] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set edge_distance [dict create \
  west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
  south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
if {$edge in {east west}} {
  set along 0
  set across 1
} else {
  set along 1
  set across 0
}
# positive when moving away from the port edge
set away [expr {$edge in {west south} ? 1 : -1}]
set strip_width [expr {round(40.0 * $units)}]
puts "scan stitch: scan ports on the $edge edge"

set chain_lengths {}
dict for {port indices} $chains_by_clock {
  if {![dict exists $domains $port]} {
    error "scan stitch: no flop is clocked from $port"
  }
  # units of one flop, or a first stage with its second stage, at the first's place
  set units_list {}
  foreach inst [dict get $domains $port] {
    if {[dict exists $followed [$inst getName]]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $followers [$inst getName]]} {
      lappend members [dict get $followers [$inst getName]]
    }
    lappend units_list [list {*}[centre $inst] $members]
  }
  set units_list [lsort -integer -index $across $units_list]
  set count [llength $units_list]
  set chain_count [llength $indices]
  dict unset domains $port

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $units_list [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set low [lindex $band 0 $across]
    set high [lindex $band end $across]
    # an even number of strips, so that the walk ends at the port edge again
    set strips [expr {max(1, round(double($high - $low) / (2 * $strip_width)))}]
    set strips [expr {2 * $strips}]
    set per_strip [expr {double([llength $band]) / $strips}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {round($strip * $per_strip)}] [expr {round(($strip + 1) * $per_strip) - 1}]]
      set outward [expr {$strip % 2 == 0}]
      set increasing [expr {($away > 0) == $outward}]
      set part [lsort -integer -index $along [expr {$increasing ? "-increasing" : "-decreasing"}] $part]
      foreach unit $part {
        lappend order {*}[lindex $unit 2]
      }
    }

    # stitch: scan_in to the first SCD, Q to the next SCD, the last Q to scan_out
    set index [lindex $indices $chain]
    set previous [[port_term $block "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      [port_term $block "scan_in\[$index\]"] connect $previous
    }
    foreach inst $order {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $q connect $previous
      }
    }
    set last [lindex $order end]
    foreach pattern $first_patterns {
      if {[regexp -- $pattern [$last getName]]} {
        error "scan stitch: chain $index ends on synchronizer stage [$last getName]"
      }
    }

    # The scan output's old driver (a buffer off a tie cell) is taken off the
    # port, and the last flop drives the port through a buffer of its own.
    set out_bterm [port_term $block "scan_out\[$index\]"]
    set out_net [$out_bterm getNet]
    foreach driver [$out_net getITerms] {
      if {[$driver isOutputSignal]} {
        set old [$driver getInst]
        set inputs [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $old
        foreach net $inputs {
          if {$net eq "NULL"} {
            continue
          }
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
              set tie [$iterm getInst]
              if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
              }
            }
            odb::dbNet_destroy $net
          }
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend chain_lengths $index [list [llength $order] $port]
  }
}
if {[dict size $domains]} {
  error "scan stitch: no chain for the flops of [dict keys $domains]"
}

# the chains' lengths, for the shift test of the final netlist
set handle [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach {index chain} [lsort -stride 2 -integer -index 0 $chain_lengths] {
  lassign $chain length port
  puts "scan stitch: chain $index holds $length flops on $port"
  puts $handle "chain $index $length $port"
}
close $handle
