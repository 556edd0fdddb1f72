# Each slot of the plan names a master; instances of that master take the
# slots in the order of their names, so that port or pair n gets slot n.
set block [ord::get_db_block]
set tech_units [$block getDbUnitsPerMicron]

foreach master [lsort -unique [lmap slot $macro_slots {lindex $slot 0}]] {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  set slots [lsearch -all -inline -index 0 $macro_slots $master]
  if {[llength $names] != [llength $slots]} {
    error "the netlist has [llength $names] instances of $master and the plan [llength $slots] slots"
  }

  foreach name $names slot $slots {
    lassign $slot master x y orient pin_edge
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM

    # halo: a hard placement blockage, wider on the edge that carries pins
    set halo [dict create west $halo_other south $halo_other east $halo_other north $halo_other]
    foreach edge $pin_edge {
      dict set halo $edge $halo_pin
    }
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$box xMin] - round([dict get $halo west] * $tech_units)}] \
      [expr {[$box yMin] - round([dict get $halo south] * $tech_units)}] \
      [expr {[$box xMax] + round([dict get $halo east] * $tech_units)}] \
      [expr {[$box yMax] + round([dict get $halo north] * $tech_units)}]]
    puts "placed $name ($master) at $x $y $orient, pins facing $pin_edge"
  }
}
