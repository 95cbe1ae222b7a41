# One tile mirrored
foreach inst [$block getInsts] {
  if {[regexp {g_row\\?\[1\\?\][./]g_col\\?\[1\\?\][./]u_tile$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
