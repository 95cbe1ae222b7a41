# Row 0 moved 4 um north, which widens its channel to row 1 to about 10.5 um
set step [expr {4 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[regexp {g_row\\?\[0\\?\][./]g_col\\?\[\d\\?\][./]u_tile$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + $step}]
    $inst setPlacementStatus FIRM
  }
}
