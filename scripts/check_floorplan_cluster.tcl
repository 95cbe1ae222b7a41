# Cluster floorplan targets

# Runs under ORFS 'make run' (flow/cluster/cluster.mk, cluster-check-floorplan) on CHECK_DB, the placed
# cluster by default. CHECK_EDIT names a Tcl file that changes the database or the settings first; it
# serves the bad inputs under tests/cases/cluster_flow.

set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set failures {}
proc record {check count detail} {
  global failures
  puts [format "check %-14s %6d  %s" $check $count $detail]
  if {$count != 0} {
    lappend failures $check
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Strict overlap, so shapes that only touch an edge do not count.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set max_gap [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set tap_reach [expr {round(30.0 * [$block getDbUnitsPerMicron])}]

# Objects by name
set tiles [dict create]
set srams [dict create]
set bend {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_row\[(\d+)\][./]g_col\[(\d+)\][./]u_tile$} $name -> row column]} {
    dict set tiles $row $column $inst
  } elseif {[regexp {^u_(table[0-3]|list_a|list_b)[./]u_macro$} $name -> sram]} {
    dict set srams $sram $inst
  } elseif {[regexp {^u_bend[./]} $name] && [[$inst getMaster] isSequential]} {
    lappend bend $inst
  }
}
set columns [expr {[dict exists $tiles 0] ? [dict size [dict get $tiles 0]] : 0}]
set missing 0
foreach row {0 1 2 3} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $tiles $row $column]} {
      puts "  tile ($row,$column) missing"
      incr missing
    }
  }
}
foreach sram {table0 table1 table2 table3 list_a list_b} {
  if {![dict exists $srams $sram]} {
    puts "  SRAM u_$sram missing"
    incr missing
  }
}
if {$columns ni {3 4}} {
  incr missing
}
record objects $missing "$columns columns of tiles and six SRAMs found by name"

# settings
set wrong 0
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 CORNERS {slow fast}} {
  set actual [expr {[info exists ::env($name)] ? [string trim $::env($name)] : "(unset)"}]
  if {$actual ne $value} {
    puts "  setting $name is '$actual', expected '$value'"
    incr wrong
  }
}
record settings $wrong "routing layers and corners"

# Outline and notch
# The notch is the southwest corner that the L-shaped die leaves out.
set die [$block getDieArea]
set outline [odb::Polygon_getPoints [$block getDieAreaPolygon]]
set notch_east 0
set notch_top 0
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_east $x
    set notch_top $y
  }
}
set corners {}
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  lappend corners "[$point getX],[$point getY]"
}
set bad_outline [expr {[llength [lsort -unique $corners]] != 6 || $notch_east == 0}]
record outline $bad_outline [format "die %.2f x %.2f um, notch %.2f x %.2f um at the southwest corner" \
  [microns [$die dx]] [microns [$die dy]] [microns $notch_east] [microns $notch_top]]

set x0 [$die xMin]
set y0 [$die yMin]
set in_notch 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $notch_east $notch_top]} {
    puts "  instance [$inst getName] in the notch"
    incr in_notch
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x0 $y0 $notch_east $notch_top]} {
    puts "  row [$row getName] in the notch"
    incr in_notch
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $x0 $y0 $notch_east $notch_top]} {
        incr in_notch
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [overlaps $wire_box $x0 $y0 $notch_east $notch_top]} {
      puts "  wire of [$net getName] in the notch"
      incr in_notch
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $x0 $y0 $notch_east $notch_top]} {
        puts "  pin [$term getName] in the notch"
        incr in_notch
      }
    }
  }
}
set covered_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $notch_east && [$box yMax] >= $notch_top} {
    lappend covered_layers [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered_layers} {
    puts "  no routing blockage over the notch on [$layer getName]"
    incr in_notch
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $notch_east && [$box yMax] >= $notch_top} {
    set blocked 1
  }
}
if {!$blocked} {
  puts "  no placement blockage over the notch"
  incr in_notch
}
record notch $in_notch "shapes, cells, rows or pins in the notch, or layers left open over it"

# Tiles
set flipped 0
dict for {row tiles_of_row} $tiles {
  dict for {column inst} $tiles_of_row {
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
      puts "  tile ($row,$column) is [$inst getOrient], [$inst getPlacementStatus]"
      incr flipped
    }
  }
}
record tile_orient $flipped "tiles not fixed upright (R0)"

# Channels
# Between columns and rows, above row 0, east of the last column, and the gap between the notch's east
# edge and column 0.
set wide 0
set widths {}
proc channel {label width} {
  upvar wide wide widths widths max_gap max_gap
  lappend widths [microns $width]
  if {$width <= 0 || $width > $max_gap} {
    puts [format "  %s channel %.3f um" $label [microns $width]]
    incr wide
  }
}
foreach row {0 1 2 3} {
  for {set column 1} {$column < $columns} {incr column} {
    set west [[dict get $tiles $row [expr {$column - 1}]] getBBox]
    set east [[dict get $tiles $row $column] getBBox]
    channel "row $row column $column" [expr {[$east xMin] - [$west xMax]}]
  }
  if {$row > 0} {
    set north [[dict get $tiles [expr {$row - 1}] 0] getBBox]
    set south [[dict get $tiles $row 0] getBBox]
    channel "above row $row" [expr {[$north yMin] - [$south yMax]}]
  }
  channel "gap at row $row" [expr {[[[dict get $tiles $row 0] getBBox] xMin] - $notch_east}]
}
channel "above row 0" [expr {[$die yMax] - [[[dict get $tiles 0 0] getBBox] yMax]}]
channel "east of the last column" [expr {[$die xMax] - [[[dict get $tiles 0 [expr {$columns - 1}]] getBBox] xMax]}]
record channels $wide [format "channels from %.2f to %.2f um, 10 um at most" \
  [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]

# SRAMs
# Pins face east, the list SRAMs and table 2 in the west column, the others in the east one, each in its row band.
set misplaced 0
set places {list_a west 0 table0 east 0 list_b west 1 table1 east 1 table2 west 2 table3 east 2}
set east_column [[[dict get $srams table0] getBBox] xMin]
foreach {sram column band} $places {
  set inst [dict get $srams $sram]
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set facing_east [expr {[llength $pin_x] && [tcl::mathfunc::min {*}$pin_x] > ([$box xMin] + [$box xMax]) / 2}]
  set band_tile [[dict get $tiles $band 0] getBBox]
  set in_band [expr {[$box yMin] >= [$band_tile yMin] - $max_gap && [$box yMax] <= [$band_tile yMax] + $max_gap}]
  set in_column [expr {($column eq "west") == ([$box xMax] <= $east_column)}]
  if {!$facing_east || !$in_band || !$in_column || ![$inst isFixed]} {
    puts "  u_$sram: [$inst getOrient], pins east $facing_east, band $in_band, column $in_column, [$inst getPlacementStatus]"
    incr misplaced
  }
}
record sram_orient $misplaced "SRAMs with pins not east or out of their place"

# Pins
set off_side 0
set spine_pins {clk ring_clk rst_n ring_rst_n ring_*}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set box [$term getBBox]
  if {[string match fab_* $name]} {
    set good [expr {[$box yMin] == $notch_top && [$box xMin] >= $x0 && [$box xMax] <= $notch_east}]
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> chain] && $chain < 32} {
    set good [expr {[$box xMax] == [$die xMax]}]
  } elseif {[string match scan_* $name]} {
    set good [expr {[$box yMax] == [$die yMax]}]
  } else {
    set good [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $notch_east}]
  }
  if {!$good} {
    puts "  pin $name at ([microns [$box xMin]], [microns [$box yMin]])"
    incr off_side
  }
}
record pin_sides $off_side "pins off their edge (fabric on the notch, ring, clocks and resets above the spine, row chain outputs east, other scan north)"

# Layers
# Cluster signals go no higher than M7, and the supply pins are on M9.
set top_signal [[$tech findLayer M7] getRoutingLevel]
set wrong_layer 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          puts "  supply pin [$term getName] on [[$box getTechLayer] getName]"
          incr wrong_layer
        }
      } elseif {$level > $top_signal} {
        puts "  pin [$term getName] on [[$box getTechLayer] getName]"
        incr wrong_layer
      }
    }
  }
}
foreach layer {M7 M8 M9} {
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
  }
  if {$straps == 0} {
    puts "  no supply straps on $layer"
    incr wrong_layer
  }
}
record layers $wrong_layer "signal pins above M7, supply pins off M9 or missing M7 to M9 straps"

# Taps
# Every cell lies within 30 um of a tap in its own row.
set taps_by_row [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    lappend cells $inst
  }
}
set far 0
set worst 0
foreach inst $cells {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      set nearest [expr {min($nearest, abs($tap - $center))}]
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $tap_reach} {
    incr far
  }
}
record taps $far [format "cells more than 30 um from a tap in their row, of %d (worst %.1f um)" [llength $cells] [microns $worst]]

# Column straps
# Each tile's tile_col is a tie to its own column number.
set wrong_strap 0
dict for {row tiles_of_row} $tiles {
  dict for {column inst} $tiles_of_row {
    foreach bit {0 1} {
      set iterm [$inst findITerm "tile_col\[$bit\]"]
      set expected [expr {($column >> $bit) & 1 ? "TIEHI" : "TIELO"}]
      set driver ""
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
      }
      if {![string match $expected* $driver]} {
        puts "  tile ($row,$column) tile_col\[$bit\] driven by '$driver', expected $expected"
        incr wrong_strap
      }
    }
  }
}
record tile_col $wrong_strap "column straps not tied to the tile's column"

# Bend registers
# They sit east of the table 3 SRAM and west of tile (3,0), from 10 um below the notch's top (in the gap,
# where legalization may push one) to 30 um above it.
set astray 0
set x_low [[[dict get $srams table3] getBBox] xMax]
set x_high [[[dict get $tiles 3 0] getBBox] xMin]
set y_low [expr {$notch_top - $max_gap}]
set y_high [expr {$notch_top + $max_gap * 3}]
foreach inst $bend {
  set box [$inst getBBox]
  if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} {
    puts "  bend register [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]])"
    incr astray
  }
}
if {![llength $bend]} {
  incr astray
}
record bend $astray [format "of %d bend registers away from the bend" [llength $bend]]

if {[llength $failures]} {
  utl::error FLW 981 "floorplan checks failed: [join $failures {, }]"
}
puts "check: all floorplan checks passed on [file tail $placed_file]"
