# L-shaped outline, SRAM columns, tile array, notch and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc round_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Placement grid of a block: the site or row, and the tracks of every signal pin's layer, so that a
# block sits on the rows and each pin meets a routing track.
proc placement_grid {master direction} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  if {$direction eq "HORIZONTAL"} {
    set grid [$site getHeight]
  } else {
    set grid [$site getWidth]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne $direction} {
          continue
        }
        if {$direction eq "HORIZONTAL"} {
          set pitch [$layer getPitchY]
        } else {
          set pitch [$layer getPitchX]
        }
        set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
      }
    }
  }
  return $grid
}

# Tiles and SRAMs
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_row\[(\d+)\][./]g_col\[(\d+)\][./]u_tile$} $name -> row column]} {
    dict set tiles $row $column $inst
  } elseif {[regexp {^u_(table[0-3]|list_a|list_b)[./]u_macro$} $name -> sram]} {
    dict set srams $sram $inst
  }
}
if {[dict size $tiles] != 4} {
  error "floorplan: expected 4 tile rows, found [dict size $tiles]"
}
set columns [dict size [dict get $tiles 0]]
foreach row {0 1 2 3} {
  if {[dict size [dict get $tiles $row]] != $columns} {
    error "floorplan: tile row $row does not have $columns columns"
  }
}
if {[info exists ::env(CLUSTER_COLUMNS)] && $::env(CLUSTER_COLUMNS) != $columns} {
  error "floorplan: netlist has $columns columns, CLUSTER_COLUMNS is $::env(CLUSTER_COLUMNS)"
}
foreach sram {table0 table1 table2 table3 list_a list_b} {
  if {![dict exists $srams $sram]} {
    error "floorplan: SRAM u_$sram not found"
  }
}

set tile_master [[dict get $tiles 0 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_master [[dict get $srams table0] getMaster]
set sram_width [$sram_master getWidth]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Channels
# Each tile step is rounded up to the tile's placement grid, so every hop meets its partner pin on track.
# Row bands hold an SRAM beside each tile row, so they follow both blocks' grids.
set tile_grid_x [placement_grid $tile_master VERTICAL]
set tile_grid_y [placement_grid $tile_master HORIZONTAL]
set sram_grid_y [placement_grid $sram_master HORIZONTAL]
set band_grid [expr {$tile_grid_y * $sram_grid_y / [gcd $tile_grid_y $sram_grid_y]}]
set channel [to_dbu $::env(CLUSTER_CHANNEL)]
set column_step [round_up [expr {$tile_width + $channel}] $tile_grid_x]
set row_step [round_up [expr {$tile_height + $channel}] $band_grid]
set column_channel [expr {$column_step - $tile_width}]
set row_channel [expr {$row_step - $tile_height}]

# Spine
# Each logic channel keeps rows of CLUSTER_MIN_ROW after the halos, which the tap and legalizer rules need.
set halo [to_dbu $::env(CLUSTER_SRAM_HALO)]
set min_row [to_dbu $::env(CLUSTER_MIN_ROW)]
set west_sram_x 0
set west_channel [round_up [expr {$sram_width + $halo}] $site_width]
set east_sram_x [round_up [expr {$west_channel + [round_up $min_row $site_width] + $halo}] $site_width]
set east_channel [round_up [expr {$east_sram_x + $sram_width + $halo}] $site_width]
set spine_east [expr {$east_channel + [round_up $min_row $site_width]}]
# The gap is rounded down to the grid, since 10 um is also the widest channel allowed.
set tile_x0 [expr {(($spine_east + [to_dbu $::env(CLUSTER_GAP)]) / $tile_grid_x) * $tile_grid_x}]

# Outline
# The core stays one row inside the die's south, north and notch edges, since the supply rails on the
# core's edge rows are centred on the row boundary and would stick out of the die by half their width.
# Every block sits inside the core, so the row bands start one band grid up.
set base $band_grid
set notch_top [expr {$base + $row_step - $row_height}]
# The last column keeps a channel on its east side too, for the ties on its unused east inputs.
set die_width [expr {$tile_x0 + $columns * $column_step}]
set die_height [expr {[round_up [expr {$base + 3 * $row_step + $tile_height + $channel}] $row_height] + $row_height}]
set die_outline [list \
  $spine_east 0 $die_width 0 $die_width $die_height \
  0 $die_height 0 $notch_top $spine_east $notch_top]
# The core also leaves out the notch's corner (CLUSTER_CORNER_KEEPOUT: um west of the corner, above it
# and down the gap), across the whole gap. Row 3's buses and the fabric outputs turn there, and with
# cells up to the corner detailed routing kept its last violations there (an M2 spacing 8.5 um below
# it, two M3 shorts on it) and ran passes of over an hour on them. No rows means no cells, and the row
# ends get their end caps outside it.
lassign $::env(CLUSTER_CORNER_KEEPOUT) keep_west keep_north keep_south
set keep_x [expr {$spine_east - [round_up [to_dbu $keep_west] $site_width]}]
set keep_low [expr {$base + (($notch_top - [to_dbu $keep_south] - $base) / $row_height) * $row_height}]
set keep_high [expr {$notch_top + $row_height + [round_up [to_dbu $keep_north] $row_height]}]
set core_outline [list \
  $spine_east $base $die_width $base $die_width [expr {$die_height - $row_height}] \
  0 [expr {$die_height - $row_height}] 0 [expr {$notch_top + $row_height}] $keep_x [expr {$notch_top + $row_height}] \
  $keep_x $keep_high $tile_x0 $keep_high $tile_x0 $keep_low $spine_east $keep_low]
initialize_floorplan -die_area [lmap value $die_outline {to_um $value}] -core_area [lmap value $core_outline {to_um $value}] \
  -site [$site getName]
source $::env(MAKE_TRACKS)
puts [format "floorplan: %d columns, tile %.3f x %.3f um, channels %.3f x %.3f um" \
  $columns [to_um $tile_width] [to_um $tile_height] [to_um $column_channel] [to_um $row_channel]]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, notch %.3f x %.3f um" \
  [to_um $die_width] [to_um $die_height] [to_um $spine_east] [to_um $spine_east] [to_um $notch_top]]

# Notch
# Nothing may be drawn where the router sits, so every layer is blocked there as well as the rows.
odb::dbBlockage_create $block 0 0 $spine_east $notch_top
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 0 $spine_east $notch_top
  }
}

# Corner keep-out: the placers see a hard blockage there as well.
odb::dbBlockage_create $block $keep_x $keep_low $tile_x0 $keep_high
puts [format "floorplan: corner keep-out from (%.3f, %.3f) to (%.3f, %.3f) um" \
  [to_um $keep_x] [to_um $keep_low] [to_um $tile_x0] [to_um $keep_high]]

# Tile array
dict for {row tiles_of_row} $tiles {
  dict for {column inst} $tiles_of_row {
    set x [expr {$tile_x0 + $column * $column_step}]
    set y [expr {$base + (3 - $row) * $row_step}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# SRAM columns
# Every SRAM is mirrored so that its pin edge faces east, toward the logic channel and the tiles.
set sram_places {
  list_a west 0 table0 east 0
  list_b west 1 table1 east 1
  table2 west 2 table3 east 2
}
foreach {sram column band} $sram_places {
  set inst [dict get $srams $sram]
  set x [expr {$column eq "west" ? $west_sram_x : $east_sram_x}]
  set y [expr {$base + (3 - $band) * $row_step}]
  $inst setOrient MY
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Pins
# Edge pins go on every other M5 track and keep 0.3 um clear of each M5 strap pair. Closer pins make
# pdngen drop the pair's vias to the edge row's rail, which then floats.
proc place_edge_pins {names layer x_start x_end pitch y edge} {
  set layer [[ord::get_db_tech] findLayer $layer]
  set width [to_um [$layer getWidth]]
  set length [expr {4 * [to_um [$layer getPitchX]]}]
  set center_y [expr {$edge eq "north" ? [to_um $y] - $length / 2 : [to_um $y] + $length / 2}]
  lassign $::env(CLUSTER_M5_STRAPS) strap_offset strap_width strap_spacing strap_pitch
  set keep_out_start [expr {$strap_offset - 0.3 - $width}]
  set keep_out_end [expr {$strap_offset + 2 * $strap_width + $strap_spacing + 0.3}]
  set x [to_um $x_start]
  foreach name $names {
    while {[expr {fmod($x - $keep_out_start, $strap_pitch)}] < $keep_out_end - $keep_out_start} {
      set x [expr {$x + [to_um $pitch]}]
    }
    if {$x > [to_um $x_end]} {
      utl::error FLW 951 "floorplan: pin $name does not fit on the $edge edge before [to_um $x_end] um"
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $center_y] -pin_size [list $width $length]
    set x [expr {$x + [to_um $pitch]}]
  }
  return [to_dbu $x]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc on_track {x layer} {
  set layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$layer getPitchX]
  set offset [lindex [[[ord::get_db_block] findTrackGrid $layer] getGridX] 0]
  return [expr {$offset + (($x - $offset + $pitch - 1) / $pitch) * $pitch}]
}

set pin_layer M5
set track [[$tech findLayer $pin_layer] getPitchX]
set pin_pitch [expr {2 * $track}]

# Fabric ports sit on the notch's north edge, inputs from the west channel on and outputs after them.
set fabric_inputs [concat fab_in_valid [bus fab_in_data 128] fab_out_ready]
set fabric_outputs [concat fab_in_ready fab_out_valid [bus fab_out_data 128]]
set x [place_edge_pins $fabric_inputs $pin_layer [on_track $west_channel $pin_layer] $spine_east $pin_pitch $notch_top south]
place_edge_pins $fabric_outputs $pin_layer [on_track $x $pin_layer] $spine_east $pin_pitch $notch_top south

# Ring ports, clocks and resets sit on the north edge above the spine.
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32] rst_n]
place_edge_pins $ring_pins $pin_layer [on_track $west_channel $pin_layer] $spine_east $pin_pitch $die_height north
place_edge_pins clk $pin_layer [on_track [expr {$spine_east - 2 * $site_width}] $pin_layer] $spine_east $pin_pitch $die_height north

# Scan ports sit on the north edge above the gap and the tiles, but for the row chains' outputs.
set scan_pins [concat scan_en [bus scan_in 40] [lrange [bus scan_out 40] 32 end]]
place_edge_pins $scan_pins $pin_layer [on_track [expr {$spine_east + $halo}] $pin_layer] $die_width [expr {5 * $track}] \
  $die_height north

# Each row chain leaves on the east edge level with its last tile's scan output, since from the north
# edge the path from row 3 took 1.1 ns.
set east_layer [$tech findLayer M4]
set east_length [expr {4 * [to_um [$east_layer getPitchY]]}]
set last_column [expr {[dict size [dict get $tiles 0]] - 1}]
dict for {row tiles_of_row} $tiles {
  set inst [dict get $tiles_of_row $last_column]
  for {set chain 0} {$chain < 8} {incr chain} {
    set box [[$inst findITerm "scan_out\[$chain\]"] getBBox]
    place_pin -pin_name "scan_out\[[expr {8 * $row + $chain}]\]" -layer M4 \
      -location [list [expr {[to_um $die_width] - $east_length / 2}] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -pin_size [list $east_length [to_um [$east_layer getWidth]]]
  }
}
