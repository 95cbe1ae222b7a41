# Every tile moved 0.5 um east, which widens the gap beside the spine to about 10.2 um
set step [expr {[$block getDbUnitsPerMicron] / 2}]
foreach inst [$block getInsts] {
  if {[regexp {g_row\\?\[\d\\?\][./]g_col\\?\[\d\\?\][./]u_tile$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + $step}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
