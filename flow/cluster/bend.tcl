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

# Corner keep-out
# The notch's corner is where row 3's buses and the fabric outputs turn down the gap. With cells up to
# the corner, detailed routing kept its last violations there (an M2 spacing 8.5 um below the corner,
# two M3 shorts on it) and ran passes of over an hour on them. A hard placement blockage keeps cells
# out of CLUSTER_CORNER_KEEPOUT (west and north of the corner, down the gap, in um), the whole gap wide.
lassign $::env(CLUSTER_CORNER_KEEPOUT) keep_west keep_north keep_south
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [odb::Polygon_getPoints [$block getDieAreaPolygon]]
set notch_east ""
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  if {[$point getX] != [$die xMin] && [$point getX] != [$die xMax] && [$point getY] != [$die yMin] && [$point getY] != [$die yMax]} {
    set notch_east [$point getX]
    set notch_top [$point getY]
  }
}
if {$notch_east eq ""} {
  utl::error FLW 932 "bend: the outline has no notch corner"
}
set keep_box [list [expr {$notch_east - round($keep_west * $microns)}] [expr {$notch_top - round($keep_south * $microns)}] \
  [[$corner_tile getBBox] xMin] [expr {$notch_top + round($keep_north * $microns)}]]
odb::dbBlockage_create $block {*}$keep_box
utl::info FLW 933 [format "bend: corner keep-out from (%.3f, %.3f) to (%.3f, %.3f) um" \
  {*}[lmap value $keep_box {expr {double($value) / $microns}}]]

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

# The keep-out counts as taken on every row it crosses.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $keep_box 3] && [$box yMax] > [lindex $keep_box 1]} {
    dict lappend taken [$box yMin] [list [lindex $keep_box 0] [lindex $keep_box 2]]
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
