# Pin placement

# Place one pin on the die edge at a distance along it, on the given layer
proc place_edge_pin {name edge layer along} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth [expr {4 * $width}]
  set x_max [ord::dbu_to_microns [$die xMax]]
  set y_max [ord::dbu_to_microns [$die yMax]]
  switch $edge {
    west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
    east  { set location [list [expr {$x_max - $depth / 2}] $along]; set size [list $depth $width] }
    south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
    north { set location [list $along [expr {$y_max - $depth / 2}]]; set size [list $width $depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Place a list of pins along an edge from a start, one pitch apart
proc place_edge_pins {names edge layer start pitch} {
  set along $start
  foreach name $names {
    place_edge_pin $name $edge $layer $along
    set along [expr {$along + $pitch}]
  }
}
