# Length of the nets between the partitions and the top's own cells, as the
# half perimeter of their pins, on a database of the top (BOUNDARY_DB)
read_db $::env(BOUNDARY_DB)
set block [ord::get_db_block]

set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set partition_pins 0
  set other_pins 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ure_partition"} {
      incr partition_pins
    } else {
      incr other_pins
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {!$partition_pins || !$other_pins} {
    continue
  }
  set units [$block getDbUnitsPerMicron]
  lappend lengths [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}
if {![llength $lengths]} {
  puts "boundary wires: no net joins a partition to the top's cells"
  exit 2
}

set sorted [lsort -real $lengths]
set count [llength $sorted]
set total [tcl::mathfunc::round [expr [join $sorted +]]]
puts [format "boundary wires: %d nets, %d um in all, median %.1f um, 95th percentile %.1f um, longest %.1f um" \
  $count $total [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int($count * 0.95)}]] [lindex $sorted end]]
