# Bad input for the floorplan checks: a west pin on the north edge
set die [$block getDieArea]
place_pin -pin_name rec_in_valid -layer M5 -location [list 10.0 [expr {[$die yMax] / 1000.0}]] -pin_size {0.024 0.2} -force_to_die_boundary
