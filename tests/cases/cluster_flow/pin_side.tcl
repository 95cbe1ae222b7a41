# A fabric pin moved to the north edge
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
place_pin -pin_name fab_in_valid -layer M5 -location [list 150.012 [expr {double([$die yMax]) / $microns - 0.096}]] \
  -pin_size {0.024 0.192}
