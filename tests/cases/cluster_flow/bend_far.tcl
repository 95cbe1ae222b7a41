# A bend register moved to the middle of the tile array
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp {^u_bend[./]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setLocation [expr {180 * $microns}] [expr {183 * $microns}]
    break
  }
}
