# Tile clock tree, balance against the spine, SRAM clock pins, timing repair

# Runs under ORFS 'make run' on 4_1_cts.odb, which holds the spine's tree
# and the tiles' clock pins on clk_tiles. The tiles' tree is drawn here by
# position: a trunk from the clk port to the channel between columns 0 and
# 1, a matched split to the four rows, and in each row a driver above the
# middle tile with three equal branches. The tree builder gave a single
# level of long wires to these twelve pins (684 ps at SS).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_term [$block findBTerm clk]
set port_net [$clock_term getNet]
set port_box [[lindex [$clock_term getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [expr {[$port_box yMin] - round(4 * $dbu)}]

# A buffer at x y on the input net, driving a new net with the given loads.
proc delay_buffer {name master input x y loads} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# tiles' tree
set tile_net [$block findNet clk_tiles]
set tile_pins [$tile_net getITerms]
if {[llength $tile_pins] != 12} {
  utl::error FLW 999 "clock: the tiles' tree is drawn for 4 rows of 3 tiles, not [llength $tile_pins] tiles"
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set segment [expr {round($::env(CLUSTER_CLOCK_SEGMENT) * $dbu)}]
set clock_buffers 0

# A buffer at x y driven from the net, and the new net that it drives.
proc clock_buffer {input x y} {
  global block buffer_master clock_buffers
  set name clk_tile_[incr clock_buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {round($x - [$buffer_master getWidth] / 2)}] [expr {round($y - [$buffer_master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  return $output
}

# Buffers along a straight run, at most one segment apart, ending in one at
# the far end. Returns the last net. The trunk's nets are kept, since the
# spine's tree is fed from one of them.
set trunk_nets {}
proc clock_run {input x0 y0 x1 y1 {trunk 0}} {
  global segment trunk_nets
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(double($length) / $segment)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [clock_buffer $net [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
  return $net
}

# channels and pins, from the placed tiles
set rows {}
set columns {}
foreach pin $tile_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend rows $y $pin
  set box [[$pin getInst] getBBox]
  dict set columns $x [list [$box xMin] [$box xMax]]
}
set row_pins [lsort -integer -decreasing [dict keys $rows]]
set column_pins [lsort -integer [dict keys $columns]]
set half_channel [expr {round(3.0 * $dbu)}]
set channel_x [expr {([lindex [dict get $columns [lindex $column_pins 0]] 1] + [lindex [dict get $columns [lindex $column_pins 1]] 0]) / 2}]
set channel_y {}
foreach y $row_pins {
  lappend channel_y [expr {$y + $half_channel}]
}
lassign $column_pins west middle east
set reach [expr {($east - $middle) / 2}]

# trunk from the port to the middle of the channel between columns 0 and 1
set split_y [expr {([lindex $channel_y 0] + [lindex $channel_y 3]) / 2}]
set net [clock_buffer $port_net $port_x [lindex $channel_y 0]]
lappend trunk_nets $net
set net [clock_run $net $port_x [lindex $channel_y 0] $channel_x [lindex $channel_y 0] 1]
set net [clock_run $net $channel_x [lindex $channel_y 0] $channel_x $split_y 1]

# matched split to the four rows
set row_feeds {}
foreach {upper lower} {0 1 2 3} {
  set pair_y [expr {([lindex $channel_y $upper] + [lindex $channel_y $lower]) / 2}]
  set pair [clock_run $net $channel_x $split_y $channel_x $pair_y]
  foreach row [list $upper $lower] {
    set y [lindex $channel_y $row]
    dict set row_feeds $row [clock_run $pair $channel_x $pair_y $channel_x $y]
  }
}

# each row: a driver above the middle tile and three equal branches, the
# middle one out and back, each a buffer halfway to its tile's pin
dict for {row feed} $row_feeds {
  set y [lindex $channel_y $row]
  set driver [clock_run $feed $channel_x $y $middle $y]
  foreach {turn leaf} [list [expr {$middle - $reach}] $west [expr {$middle + $reach}] $east [expr {$middle + $reach}] $middle] {
    set leaf_net [clock_buffer $driver $turn $y]
    foreach pin [dict get $rows [lindex $row_pins $row]] {
      lassign [$pin getAvgXY] found x pin_y
      if {$x == $leaf} {
        $pin disconnect
        $pin connect $leaf_net
      }
    }
  }
}
if {[llength [$tile_net getITerms]] != 0} {
  utl::error FLW 999 "clock: [llength [$tile_net getITerms]] tile clock pins left off the tiles' tree"
}
odb::dbNet_destroy $tile_net
set tile_root [$block findInst clk_tile_1]
utl::info FLW 990 "clock: $clock_buffers buffers in the tiles' tree"
detailed_placement

# Mean arrival at the slow corner, in ps, of clock pins
set ::clock_tree_built 1
source $::env(CLUSTER_SDC_FILE)
estimate_parasitics -placement

# The arrival of a rising clock edge at each pin at the slow corner, as the
# SDC's helper measures it for the port budgets.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
      continue
    }
    set total [expr {$total + [dict get $found clk slow]}]
    incr count
  }
  if {$count < [llength $pins] / 2} {
    utl::error FLW 998 "clock: only $count of [llength $pins] clock pins have an arrival"
  }
  return [expr {$total / $count * 1e12}]
}

source [file join [file dirname [info script]] clock_port.tcl]
set compute_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
      && [clock_port [$clock_pin getNet]] eq "clk"} {
    lappend compute_registers [get_pins [$inst getName]/CLK]
  }
}
utl::info FLW 996 "clock: [llength $compute_registers] compute registers in the spine"

proc arrivals {} {
  global compute_registers
  set tiles {}
  set registers $compute_registers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "eam_tile"} {
      lappend tiles [get_pins [$inst getName]/clk]
    }
  }
  return [list [mean_arrival $tiles] [mean_arrival $registers]]
}

# Spine registers against the tiles' flops: the tiles' views give the
# insertion delay inside the tile at the slow corner as the clock tree path
# from the clk pin. Its mean over rise edges is used.
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $text -> early late]} {
  utl::error FLW 997 "clock: no clock tree path on the tile's clk pin in $::env(TILE_SLOW_LIB)"
}
set insertion [expr {($early + $late) / 2}]
lassign [arrivals] tile_arrival spine_arrival
utl::info FLW 994 [format "clock: tiles' pins %.1f ps, tiles' flops about %.1f ps, spine registers %.1f ps" \
  $tile_arrival [expr {$tile_arrival + $insertion}] $spine_arrival]

# The spine's tree is fed from the tiles' trunk, so that the two share
# their first buffers and the variation on them. The tap is the last trunk
# net that still leaves 60 ps for the wire to the spine's root. Delay
# buffers then go in ahead of the later side until the two differ by less
# than the balance.
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    utl::error FLW 998 "clock: no arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

set spine_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_root} {
    lappend spine_loads $iterm
  }
}
set spine_tree [expr {$spine_arrival - [pin_arrival [get_pins [[[lindex $spine_loads 0] getInst] getName]/A]]}]
set start [expr {$tile_arrival + $insertion - $spine_tree - 60}]
# Trunk net at an index (-1 for the port's net), with the place of its driver.
proc trunk_tap {index} {
  global trunk_nets port_net port_x port_y
  if {$index < 0} {
    return [list $port_net $port_x $port_y]
  }
  set net [lindex $trunk_nets $index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  return [list $net $x $y]
}

set tap_index -1
set index 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[pin_arrival [get_pins [$driver getName]/Y]] <= $start} {
    set tap_index $index
  }
  incr index
}
lassign [trunk_tap $tap_index] tap tap_x tap_y
set spine_head [delay_buffer clk_spine_tap $::env(CTS_BUF_LIST) $tap $tap_x $tap_y $spine_loads]
utl::info FLW 989 [format "clock: spine's tree of %.1f ps fed from %s" $spine_tree [$tap getName]]
estimate_parasitics -placement
lassign [arrivals] tile_arrival spine_arrival

# The 60 ps allowed for the wire to the spine's root is an estimate. Where the spine comes out later
# than the tiles' flops, its head moves up the trunk one net at a time, since a delay at the tiles'
# root would delay a spine fed from the trunk as much.
while {$tile_arrival + $insertion - $spine_arrival <= -$::env(CLUSTER_CLOCK_BALANCE) && $tap_index >= 0} {
  incr tap_index -1
  lassign [trunk_tap $tap_index] tap tap_x tap_y
  set head_input [$spine_head findITerm A]
  $head_input disconnect
  $head_input connect $tap
  $spine_head setLocation $tap_x $tap_y
  estimate_parasitics -placement
  lassign [arrivals] tile_arrival spine_arrival
  utl::info FLW 934 [format "clock: spine's tree moved up to %s, tiles' flops about %.1f ps, spine registers %.1f ps" \
    [$tap getName] [expr {$tile_arrival + $insertion}] $spine_arrival]
}

set added 0
set delay_master $::env(CLUSTER_CLOCK_DELAY_CELL)
set last_offset ""
while {$added < 40} {
  set offset [expr {$tile_arrival + $insertion - $spine_arrival}]
  if {abs($offset) < $::env(CLUSTER_CLOCK_BALANCE)} {
    break
  }
  # Each buffer must bring the two sides closer; one that does not is a tree this loop cannot balance.
  if {$last_offset ne "" && abs($offset) >= abs($last_offset)} {
    utl::error FLW 935 [format "clock: a delay buffer left the sides %.1f ps apart, from %.1f ps" $offset $last_offset]
  }
  set last_offset $offset
  if {$offset < 0 && $tap ne $port_net} {
    utl::error FLW 936 "clock: spine registers later than the tiles' flops while fed from the trunk"
  }
  if {$offset > 0} {
    set spine_head [delay_buffer clk_spine_delay_$added $delay_master $tap $tap_x $tap_y \
      [list [$spine_head findITerm A]]]
  } else {
    set tile_root [delay_buffer clk_tile_delay_$added $delay_master $port_net $port_x $port_y \
      [list [$tile_root findITerm A]]]
  }
  incr added
  estimate_parasitics -placement
  lassign [arrivals] tile_arrival spine_arrival
}
utl::info FLW 995 [format "clock: %d delay buffers, tiles' flops about %.1f ps, spine registers %.1f ps" \
  $added [expr {$tile_arrival + $insertion}] $spine_arrival]

# SRAM clock pins join the register tree at the nearest leaf buffer that
# drives flops, so each SRAM is clocked with the spine's registers. A leaf of
# the clock gates' own tree drives only gates, whose CLK pin counts as a
# sequential cell's too; hung there (runs cluster-17 and 18, u_table3), an
# SRAM was clocked about 100 ps before the median register.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[clock_port $net] ne "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves [list $inst $net]
      break
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 992 "clock: no leaf buffer of the register tree"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set waiting [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin disconnect
  $pin connect [lindex $best 1]
  odb::dbNet_destroy $waiting
  utl::info FLW 993 [format "clock: %s on %s, %.1f um away" [$inst getName] [[lindex $best 1] getName] \
    [expr {double($best_distance) / $dbu}]]
}

# The port budgets count from the mean clock arrival at the registers,
# which the SDC measures only once the tree is built, so it is read again.
source $::env(CLUSTER_SDC_FILE)
detailed_placement
estimate_parasitics -placement

# The tree builder balances the clock gates' branches against the free ones
# only coarsely, and the spine against the tiles only at their roots: delay
# cells at the early tree nodes bring every sink to the latest one
# (clock_balance.tcl, as the post-route ECO does on extracted parasitics).
source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance::balance_clock_tree "clock balance" clk_balance_delay
detailed_placement
estimate_parasitics -placement
# The port budgets follow the balanced tree's mean arrival.
source $::env(CLUSTER_SDC_FILE)
source [file join [file dirname [info script]] clock_figures.tcl]
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_figures.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
