# Taps removed from the spine's rows
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMax] < 75 * $microns && [$box yMin] > 100 * $microns} {
    odb::dbInst_destroy $inst
  }
}
