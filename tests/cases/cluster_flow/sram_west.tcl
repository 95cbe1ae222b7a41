# Table 0 turned so its pins face west
foreach inst [$block getInsts] {
  if {[regexp {^u_table0[./]u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
