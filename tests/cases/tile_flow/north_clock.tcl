# Bad input for the floorplan checks: clk at the west end of the north edge
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -location [list 1.212 [expr {[$die yMax] / 1000.0}]] -pin_size {0.024 0.2} -force_to_die_boundary
