source $block_dir/pin_order.tcl

# Pins are spread evenly along each edge in the committed order and placed on the nearest track.
set die [[ord::get_db_block] getDieArea]
set die_x0 [to_um [$die xMin]]
set die_y0 [to_um [$die yMin]]
set die_x1 [to_um [$die xMax]]
set die_y1 [to_um [$die yMax]]

foreach edge {west east north south} {
  set pins $pin_order($edge)
  if {$edge in {west east}} {
    set first [expr {$die_y1 - $pin_corner_keepout}]
    set length [expr {$die_y1 - $die_y0 - 2 * $pin_corner_keepout}]
    set layer $pin_layer_horizontal
  } else {
    set first [expr {$die_x0 + $pin_corner_keepout}]
    set length [expr {$die_x1 - $die_x0 - 2 * $pin_corner_keepout}]
    set layer $pin_layer_vertical
  }
  set pitch [expr {$length / ([llength $pins] - 1)}]
  puts [format "pins: %d on the %s edge, %.3f um apart on %s" [llength $pins] $edge $pitch $layer]
  set i 0
  foreach pin $pins {
    switch $edge {
      west  { set location [list $die_x0 [expr {$first - $i * $pitch}]] }
      east  { set location [list $die_x1 [expr {$first - $i * $pitch}]] }
      north { set location [list [expr {$first + $i * $pitch}] $die_y1] }
      south { set location [list [expr {$first + $i * $pitch}] $die_y0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

set placed [llength $pin_order(west)]
foreach edge {east north south} {
  incr placed [llength $pin_order($edge)]
}
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "pins: the committed order holds $placed pins, the netlist $ports"
}
