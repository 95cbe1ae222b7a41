# Layout targets of the final tile or cluster

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "(unset)"}]
set final_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$level ni {tile cluster}} {
  puts "FAIL: CHECK_LEVEL is '$level', expected tile or cluster"
  utl::error FLW 944 "layout checks cannot run"
}
if {![file isfile $final_file]} {
  puts "FAIL: no $level database '$final_file' (CHECK_DB)"
  utl::error FLW 944 "layout checks cannot run"
}
read_db $final_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The tile's floorplan database gives the utilization it was made at.
set floorplan_block ""
set floorplan_error ""
if {$level eq "tile"} {
  set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : ""}]
  if {[file isfile $floorplan_file]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set floorplan_block [[$floorplan_db getChip] getBlock]
  } else {
    set floorplan_error "no floorplan database '$floorplan_file' (CHECK_FLOORPLAN_DB)"
  }
}

# Bad inputs under tests/cases/layout_final edit the databases or settings here.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set failures {}
proc record {check count detail {status ""}} {
  global failures
  if {$status eq ""} {
    set status [expr {$count == 0 ? "PASS" : "FAIL"}]
  }
  puts [format "check %-14s %6d  %-4s  %s" $check $count $status $detail]
  if {$count != 0} {
    lappend failures $check
  }
}

# An item that cannot be measured fails with the reason.
proc measure {check script} {
  if {[catch {uplevel 1 $script} message]} {
    record $check 1 "not measured: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Strict overlap, so shapes that only touch the edge do not count.
proc overlaps {x0 y0 x1 y1 box} {
  return [expr {[lindex $box 0] < $x1 && $x0 < [lindex $box 2] && [lindex $box 1] < $y1 && $y0 < [lindex $box 3]}]
}

proc corners {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Fill, decap and tap cells
proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]}]
}

# Notch
# The cluster's die is an L, and the notch is the southwest corner that it leaves out.
set notch {}
set notch_error ""
if {$level eq "cluster"} {
  set die [$block getDieArea]
  set outline [odb::Polygon_getPoints [$block getDieAreaPolygon]]
  set points {}
  for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend points [list [$point getX] [$point getY]]
    if {[$point getX] ni [list [$die xMin] [$die xMax]] && [$point getY] ni [list [$die yMin] [$die yMax]]} {
      set notch [list [$die xMin] [$die yMin] [$point getX] [$point getY]]
    }
  }
  if {[llength [lsort -unique $points]] != 6 || $notch eq ""} {
    set notch {}
    set notch_error "the die outline is not an L with a notch: $points"
  }
}

# Shapes
# One pass over every wire gives the layers and what lies in the notch.
set m1_number [[$tech findLayer M1] getNumber]
set shapes [dict create below {} notch {} signal_nets 0 routed_nets 0]
array set signal_layers {}

proc below_m1 {layer} {
  global m1_number
  return [expr {[$layer getNumber] < $m1_number}]
}

proc note_shape {kind name layers box} {
  global shapes notch
  set label [string trim "$kind $name"]
  foreach layer $layers {
    if {[below_m1 $layer]} {
      dict lappend shapes below "$label on [$layer getName]"
      break
    }
  }
  if {$notch ne "" && [overlaps {*}$notch $box]} {
    dict lappend shapes notch "$label on [join [lmap layer $layers {$layer getName}] /]"
  }
}

proc via_layers {via} {
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

set shape_error ""
if {[catch {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
      dict incr shapes signal_nets
    }

    # routed wires
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {!$supply} {
        dict incr shapes routed_nets
      }
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layers [via_layers $via]
          } else {
            set layers [list [$shape getTechLayer]]
          }
          if {!$supply} {
            foreach layer $layers {
              set signal_layers([$layer getNumber]) [$layer getName]
            }
          }
          note_shape wire $name $layers [corners $shape]
        }
      }
    }

    # special wires
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [via_layers $via]
        } else {
          set layers [list [$box getTechLayer]]
        }
        note_shape "special wire" $name $layers [corners $box]
      }
    }
  }

  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        note_shape pin [$term getName] [list [$box getTechLayer]] [corners $box]
      }
    }
  }
  foreach fill [$block getFills] {
    note_shape "metal fill" "" [list [$fill getTechLayer]] [corners [$fill getRect]]
  }
} message]} {
  set shape_error $message
}

# Utilization
# The floorplan was made at TILE_UTILIZATION from the synthesized cells and the taps, which its
# database shows as every instance over the core. The final figures are reported, not judged.
if {$level eq "tile"} {
  measure utilization {
    if {$floorplan_error ne ""} {
      error $floorplan_error
    }
    set wrong 0
    set setting [expr {[info exists ::env(TILE_UTILIZATION)] ? $::env(TILE_UTILIZATION) : "(unset)"}]
    if {![string is double -strict $setting] || abs($setting - 0.58) > 1e-9} {
      puts "  setting TILE_UTILIZATION is '$setting', expected 0.58"
      incr wrong
    }
    set core [$block getCoreArea]
    if {[corners $core] ne [corners [$floorplan_block getCoreArea]]} {
      puts "  the floorplan database's core differs from the final core, so it is not this layout's floorplan"
      incr wrong
    }
    set placed_area 0.0
    foreach inst [$floorplan_block getInsts] {
      set placed_area [expr {$placed_area + [area [$inst getBBox]]}]
    }
    set floorplan [expr {100.0 * $placed_area / [area [$floorplan_block getCoreArea]]}]
    if {abs($floorplan - 58.0) > 1.0} {
      incr wrong
    }

    set cell_area 0.0
    set tap_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set cell [area [$inst getBBox]]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $cell}]
      } elseif {[is_filler $master]} {
        set fill_area [expr {$fill_area + $cell}]
      } else {
        set cell_area [expr {$cell_area + $cell}]
      }
    }
    set core_area [area $core]
    puts [format "  final: cells %.1f um2, taps %.1f um2, fill and decap %.1f um2 in a %.1f um2 core" \
      $cell_area $tap_area $fill_area $core_area]
    record utilization $wrong [format "floorplan %.2f%% (58 +-1, setting %s), final %.2f%% cells, %.2f%% with taps, %.2f%% with fill" \
      $floorplan $setting [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * ($cell_area + $tap_area) / $core_area}] \
      [expr {100.0 * ($cell_area + $tap_area + $fill_area) / $core_area}]]
  }
}

# Channels
# Between columns, between rows and the gap between the spine (the notch's east edge) and column 0.
if {$level eq "cluster"} {
  measure channels {
    if {$notch_error ne ""} {
      error $notch_error
    }
    set tiles [dict create]
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[regexp {^g_row\[(\d+)\][./]g_col\[(\d+)\][./]u_tile$} $name -> row column]} {
        dict set tiles $row $column [$inst getBBox]
      }
    }
    set columns [expr {[dict exists $tiles 0] ? [dict size [dict get $tiles 0]] : 0}]
    if {$columns ni {3 4} || [dict size $tiles] != 4} {
      error "expected 4 rows of 3 or 4 tiles, found [dict size $tiles] rows and $columns columns"
    }
    foreach row {0 1 2 3} {
      for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $tiles $row $column]} {
          error "tile ($row,$column) missing"
        }
      }
    }

    set wide 0
    set widths {}
    set limit [expr {round(10.0 * $dbu)}]
    set spine_east [lindex $notch 2]
    foreach row {0 1 2 3} {
      for {set column 0} {$column < $columns} {incr column} {
        set box [dict get $tiles $row $column]
        set channels {}
        if {$column == 0} {
          lappend channels "gap at row $row" [expr {[$box xMin] - $spine_east}]
        } else {
          lappend channels "row $row columns [expr {$column - 1}] and $column" \
            [expr {[$box xMin] - [[dict get $tiles $row [expr {$column - 1}]] xMax]}]
        }
        if {$row > 0} {
          lappend channels "column $column rows [expr {$row - 1}] and $row" \
            [expr {[[dict get $tiles [expr {$row - 1}] $column] yMin] - [$box yMax]}]
        }
        foreach {label width} $channels {
          lappend widths [microns $width]
          if {$width <= 0 || $width > $limit} {
            puts [format "  %s: %.3f um" $label [microns $width]]
            incr wide
          }
        }
      }
    }
    record channels $wide [format "%d channels from %.3f to %.3f um (above 0, at most 10 um)" \
      [llength $widths] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]
  }
}

# SLVT share
# Standard cells of this level only, without fill, decap and taps; the cluster's blocks are left out.
measure slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  record slvt_share [expr {$share > 25.0}] [format "SLVT %d of %d cells, %.2f%% (at most 25%%)" $slvt $cells $share]
}

# Routing layers
# Sign-off's routing check holds the top layer (M6 in the tile, M7 in the cluster), so only the
# layers in use are printed here. Nothing may be drawn below M1.
measure routed {
  if {$shape_error ne ""} {
    error $shape_error
  }
  set routed [dict get $shapes routed_nets]
  record routed [expr {$routed == 0}] [format "%d of %d signal nets have routed wires" $routed [dict get $shapes signal_nets]]
}

measure layers {
  if {$shape_error ne ""} {
    error $shape_error
  }
  set below [dict get $shapes below]
  foreach shape [lrange $below 0 9] {
    puts "  $shape"
  }
  set numbers [lsort -integer [array names signal_layers]]
  set used "no signal wires"
  if {[llength $numbers]} {
    set used "signal wires from $signal_layers([lindex $numbers 0]) to $signal_layers([lindex $numbers end])"
  }
  record layers [llength $below] "shapes below M1, $used"
}

if {$level eq "cluster"} {
  measure notch {
    if {$shape_error ne ""} {
      error $shape_error
    }
    if {$notch_error ne ""} {
      error $notch_error
    }
    set inside [dict get $shapes notch]
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps {*}$notch [corners [$inst getBBox]]]} {
        lappend inside "instance [$inst getName] ([[$inst getMaster] getName])"
      }
    }
    foreach shape [lrange $inside 0 9] {
      puts "  $shape"
    }
    lassign $notch x0 y0 x1 y1
    record notch [llength $inside] [format "shapes or instances in the %.3f x %.3f um notch" [microns [expr {$x1 - $x0}]] \
      [microns [expr {$y1 - $y0}]]]
  }
}

# Clock-pin slew
# It is a target only where the SDC sets set_max_transition -clock_path, and it is not measured here yet,
# so such a line fails until it is.
measure clock_slew {
  set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set limits {}
  foreach line [split $text \n] {
    if {![regexp {^\s*#} $line] && [regexp {\mset_max_transition\M} $line] && [regexp {(^|\s)-clock_path\M} $line]} {
      lappend limits [string trim $line]
    }
  }
  foreach line $limits {
    puts "  [file tail $sdc]: $line"
  }
  if {[llength $limits]} {
    record clock_slew [llength $limits] "set_max_transition -clock_path in [file tail $sdc], but the clock-pin slew is not measured"
  } else {
    record clock_slew 0 "[file tail $sdc] sets no set_max_transition -clock_path, so there is no clock-pin slew target" N/A
  }
}

if {[llength $failures]} {
  puts "FAIL: $level layout checks on [file tail $final_file]: [join $failures {, }]"
  utl::error FLW 944 "layout checks failed: [join $failures {, }]"
}
puts "check: all $level layout checks passed on [file tail $final_file]"
