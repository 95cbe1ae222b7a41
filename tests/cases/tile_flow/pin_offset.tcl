# Bad input for the floorplan checks: an east pin one M4 track off its partner
set box [lindex [[lindex [[$block findBTerm {rec_out_data[5]}] getBPins] 0] getBoxes] 0]
set die [$block getDieArea]
place_pin -pin_name {rec_out_data[5]} -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \
    -location [list [expr {[$die xMax] / 1000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 0.048}]]
