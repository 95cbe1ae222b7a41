# Row 3 bend registers above the notch

# The bend registers sit where row 3's buses turn down the gap to tile (3,0), just above the notch and
# east of the table 3 SRAM. They are fixed here at half density and released after global placement.
set block [ord::get_db_block]
set halo [expr {round($::env(CLUSTER_SRAM_HALO) * [$block getDbUnitsPerMicron])}]
set table3 ""
set corner_tile ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_table3[./]u_macro$} $name]} {
    set table3 $inst
  } elseif {[regexp {^g_row\[3\][./]g_col\[0\][./]u_tile$} $name]} {
    set corner_tile $inst
  }
}
if {$table3 eq "" || $corner_tile eq ""} {
  utl::error FLW 971 "bend: u_table3.u_macro or tile (3,0) not found"
}
set x_low [expr {[[$table3 getBBox] xMax] + $halo}]
set x_high [expr {[[$corner_tile getBBox] xMin] - $halo}]
set y_low [[$table3 getBBox] yMin]

set named {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bend[./]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend named [list [$inst getName] $inst]
  }
}
if {![llength $named]} {
  utl::error FLW 972 "bend: no registers under u_bend"
}
set registers [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]

# Occupied stretches of each row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Rows that reach the gap, from the notch upward
set spanning {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y_low && [$box xMin] < $x_high && [$box xMax] > $x_high - ($x_high - $x_low) / 2} {
    lappend spanning [list [$box yMin] $row]
  }
}
set rows [lmap pair [lsort -integer -index 0 $spanning] {lindex $pair 1}]

set next 0
foreach row $rows {
  if {$next >= [llength $registers]} {
    break
  }
  set y [[$row getBBox] yMin]
  set site_width [[$row getSite] getWidth]
  set occupied [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set x [expr {min($x_high, [[$row getBBox] xMax])}]
  while {$next < [llength $registers]} {
    set inst [lindex $registers $next]
    set width [[$inst getMaster] getWidth]
    set x [expr {$x - $width}]
    set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site_width) * $site_width}]
    if {$x < max($x_low, [[$row getBBox] xMin])} {
      break
    }
    set clear 1
    foreach stretch $occupied {
      if {$x < [lindex $stretch 1] && [lindex $stretch 0] < $x + $width} {
        set clear 0
        set x [lindex $stretch 0]
        break
      }
    }
    if {!$clear} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr next
    set x [expr {$x - $width}]
  }
}
if {$next < [llength $registers]} {
  utl::error FLW 973 "bend: placed $next of [llength $registers] registers"
}
utl::info FLW 974 [format "bend: %d registers between x %.2f and %.2f um above y %.2f um" $next \
  [expr {double($x_low) / [$block getDbUnitsPerMicron]}] [expr {double($x_high) / [$block getDbUnitsPerMicron]}] \
  [expr {double($y_low) / [$block getDbUnitsPerMicron]}]]
