# Column 0 moved 6 um west, which widens its channel to column 1 to 12 um
set step [expr {6 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[regexp {g_col\\?\[0\\?\][./]u_tile$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $step}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
