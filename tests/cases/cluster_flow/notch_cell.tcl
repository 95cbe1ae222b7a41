# A logic cell moved into the notch
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$inst isPlaced]} {
    $inst setLocation [expr {5 * $microns}] [expr {5 * $microns}]
    break
  }
}
