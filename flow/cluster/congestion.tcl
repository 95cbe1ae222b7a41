# Global-route congestion of the placed cluster, and at the bend

# Runs under ORFS 'make run' (cluster-congestion). Row 3's buses come down the gap between the notch and
# column 0 to tile (3,0), so the vertical demand across the gap is read at four heights.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt.rpt -allow_congestion -verbose

# Bend region
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [odb::Polygon_getPoints [$block getDieAreaPolygon]]
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  if {[$point getX] != [$die xMin] && [$point getX] != [$die xMax] && [$point getY] != [$die yMin] && [$point getY] != [$die yMax]} {
    set notch_east [$point getX]
    set notch_top [$point getY]
  }
}
set tile_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_col\\?\[0\\?\]} [$inst getName]]} {
    set tile_west [expr {min($tile_west, [[$inst getBBox] xMin])}]
  }
}

# Demand across the gap
# At each height, the guides of every vertical layer that cross the gap are counted against that layer's
# tracks between the notch and column 0.
set heights {}
foreach fraction {0.25 0.5 0.75 1.1} {
  lappend heights [expr {round($notch_top * $fraction)}]
}
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] <= $notch_east || [$box xMin] >= $tile_west} {
      continue
    }
    set layer [[$guide getLayer] getName]
    foreach height $heights {
      if {[$box yMin] < $height && [$box yMax] > $height} {
        dict set crossing $height $layer [$net getName] 1
      }
    }
  }
}
puts [format "congestion: gap x %.2f to %.2f um, notch top %.2f um" \
  [expr {double($notch_east) / $microns}] [expr {double($tile_west) / $microns}] [expr {double($notch_top) / $microns}]]
foreach height $heights {
  set line [format "congestion: y %6.2f um" [expr {double($height) / $microns}]]
  set demand_total 0
  set tracks_total 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] || $level > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      continue
    }
    set name [$layer getName]
    set tracks [expr {($tile_west - $notch_east) / [$layer getPitchX]}]
    set demand [expr {[dict exists $crossing $height $name] ? [dict size [dict get $crossing $height $name]] : 0}]
    incr demand_total $demand
    incr tracks_total $tracks
    append line [format "  %s %d/%d" $name $demand $tracks]
  }
  append line [format "  all %d/%d (%.0f%%)" $demand_total $tracks_total [expr {100.0 * $demand_total / max(1, $tracks_total)}]]
  puts $line
}

# Overflow near the bend from the router's own report, which it writes only when some gcell overflows
set near 0
set report $::env(REPORTS_DIR)/congestion_grt.rpt
set file [open [expr {[file exists $report] ? $report : "/dev/null"}]]
while {[gets $file line] >= 0} {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
    set x [expr {$x * $microns}]
    set y [expr {$y * $microns}]
    if {$x > $notch_east - 20 * $microns && $x < $tile_west + 10 * $microns && $y < $notch_top + 20 * $microns} {
      incr near
    }
  }
}
close $file
puts "congestion: $near overflowed gcells at the bend (20 um west of the gap to 10 um into column 0, up to 20 um above the notch)"
