# A piece of M5 supply strap drawn in the notch
set microns [$block getDbUnitsPerMicron]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M5] [expr {20 * $microns}] [expr {10 * $microns}] \
  [expr {20 * $microns + 120}] [expr {60 * $microns}] STRIPE
