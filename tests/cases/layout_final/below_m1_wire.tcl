# A signal wire drawn on the active layer, below M1
set microns [$block getDbUnitsPerMicron]
set wire [odb::dbWire_create [odb::dbNet_create $block low_wire]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Active] ROUTED
$encoder addPoint [expr {20 * $microns}] [expr {40 * $microns}]
$encoder addPoint [expr {30 * $microns}] [expr {40 * $microns}]
$encoder end
