# A metal fill shape on M4 in the notch
set microns [$block getDbUnitsPerMicron]
odb::dbFill_create $block 0 0 [$tech findLayer M4] [expr {40 * $microns}] [expr {30 * $microns}] \
  [expr {42 * $microns}] [expr {30 * $microns + 96}]
