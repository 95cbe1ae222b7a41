# A piece of VDD strap drawn on V0, below M1, above the tile array
set microns [$block getDbUnitsPerMicron]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer V0] [expr {200 * $microns}] [expr {150 * $microns}] \
  [expr {210 * $microns}] [expr {150 * $microns + 72}] STRIPE
