# A signal wire on M3 drawn across the notch
set microns [$block getDbUnitsPerMicron]
set wire [odb::dbWire_create [odb::dbNet_create $block notch_net]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {30 * $microns}] [expr {10 * $microns}]
$encoder addPoint [expr {30 * $microns}] [expr {60 * $microns}]
$encoder end
