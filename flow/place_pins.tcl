# clock pin at its planned place, the rest in ordered groups along their edges
lassign $clock_pin name side x y
if {$side in {left right}} {
  place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $x $y] -force_to_die_boundary
} else {
  place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x $y] -force_to_die_boundary
}

foreach group $pin_groups {
  lassign $group side begin end pins
  set_io_pin_constraint -pin_names $pins -region $side:$begin-$end
  set_io_pin_constraint -pin_names $pins -group -order
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks
