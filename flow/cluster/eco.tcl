# Post-route ECO of the cluster: clock balance, slew, setup and hold on
# extracted parasitics
#
# Runs under ORFS 'make run' on 5_route.odb and writes 6_1_fill.odb with its
# SDC, which the final report reads. The parasitics are extracted with the
# platform's RCX rules, as the final report and sign-off extract them; the
# estimates on which the flow repairs put run cluster-13's spine registers
# within 82 ps, where the extracted layout spread them over 195 ps, and left
# 458 slew violations unseen.
#
# Clock balance adds delay only. Every clock sink of the compute domain, the
# spine's registers and the tiles' flops (a tile's clk pin plus the insertion
# delay of its slow view), gets the latest sink's arrival as its target. From
# the clk port down, each tree node (buffer or clock gate) whose sinks all lie
# at least one delay cell under the target gets a chain of delay cells at its
# input; the rest is left to its children. Hold buffers that the unbalanced
# tree needed then go from paths that miss setup, and the repairs follow:
# slew and capacitance, setup, hold.
#
# Unchanged cells stay where they are; new and resized cells are legalised.
# The router here rereads every guide and routes every net again (a first
# trial that kept the unchanged nets' wires started with 690,000 violations),
# so every wire goes and the design is routed globally and in detail as in
# the flow's own stages.
#
# CLUSTER_ECO_DRY = slots, extracted, clock, 1 or guides stops after the
# slots' removal (with a trial chain report), after the RTL ECO's first
# extraction, after the balance, before routing or after the global route,
# and writes no database (trials).

source $::env(SCRIPTS_DIR)/load.tcl
# The routed layout to start from: the flow's (5_route) or, in a later round,
# the last round's (CLUSTER_ECO_INPUT, a name in the results folder).
set eco_input 5_route
if {[info exists ::env(CLUSTER_ECO_INPUT)] && $::env(CLUSTER_ECO_INPUT) ne ""} {
  set eco_input $::env(CLUSTER_ECO_INPUT)
}
load_design $eco_input.odb $eco_input.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_port.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]
source /opt/signoff/sdc.tcl

# Hold margin on the extracted parasitics, in ps. The stage routes every net
# again, so every net's extracted network changes after the repairs; on
# another block in this kit, removing every wire and routing again from the
# same guides moved slack by up to 7 ps, and the margin stands above that.
# (Run cluster-16 used 5 ps.)
if {![info exists ::env(CLUSTER_ECO_HOLD_MARGIN)]} {
  set ::env(CLUSTER_ECO_HOLD_MARGIN) 10
}
# Setup margin, in ps, for the same reason. Run 23 read -2.2 ps before
# routing and lost up to 26 ps more on paths that the ECO had not touched
# (the embedding evaluator's second step), so the margin is 20 ps.
if {![info exists ::env(CLUSTER_ECO_SETUP_MARGIN)]} {
  set ::env(CLUSTER_ECO_SETUP_MARGIN) 20
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(OBJECTS_DIR)/eco.spef

# Extracted parasitics on every net. The placement estimate, set first, is
# what the repairs give a net that they change.
proc extract_all {} {
  global spef
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  utl::info FLW 970 [format "eco %s: setup %.1f ps (TNS %.0f), hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# slew violations by the SDC's and Liberty's limits, all corners
proc slew_violations {} {
  return [sta::max_slew_violation_count]
}

proc dry {stage} {
  if {[info exists ::env(CLUSTER_ECO_DRY)] && $::env(CLUSTER_ECO_DRY) eq $stage} {
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
    utl::info FLW 976 "eco: trial, nothing written"
    exit
  }
}

proc cell_signature {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

remove_fillers
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [cell_signature $inst]
}

# Each net's pins and guides as loaded. A net whose pins stay as they were is
# routed again along its old guides, so that its wires, and the parasitics on
# which the repairs below work, change little. (Run 22 routed every net along
# a new global route: setup read -2.2 ps before routing and -60.8 ps after.)
proc net_pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [cell_signature $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set net_pins_before {}
array set net_guides_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  if {[llength $guides] > 0} {
    set net_pins_before([$net getName]) [net_pin_signature $net]
    set net_guides_before([$net getName]) $guides
  }
}

# The RTL ECO (CLUSTER_RTL_ECO=1, the patches in eco/): the output block's
# slots of absent columns leave the frozen RTL's layout (absent_slots.tcl),
# and the fabric port registers go behind clock gates (port_gates.tcl). Tie
# cells, clock gates and the port logic's new cells get legalised.
source [file join [file dirname [info script]] absent_slots.tcl]
source [file join [file dirname [info script]] port_gates.tcl]
if {[info exists ::env(CLUSTER_RTL_ECO)] && $::env(CLUSTER_RTL_ECO)} {
  ::absent_slots::remove_absent_slots
  ::port_gates::gate_port_registers
  # A net whose pins changed loses its wires, which may end on a new cell's
  # pin (extraction then stops with ODB-0390, run 26), and takes the
  # placement estimate until it is routed again.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![info exists net_pins_before($name)] || $net_pins_before($name) ne [net_pin_signature $net]} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 819 "eco: $unrouted nets with changed pins lose their wires"
}
if {[info exists ::env(CLUSTER_ECO_DRY)] && $::env(CLUSTER_ECO_DRY) eq "slots"} {
  ::absent_slots::scan_chain_report $::env(REPORTS_DIR)/5_4_scan_chains_trial.txt 32 39
  utl::info FLW 976 "eco: trial, nothing written"
  exit
}
extract_all
report_slack extracted
dry extracted
# The port logic comes from Yosys unbuffered (one net of the output word's
# logic has 124 loads), so it is buffered before the balance and the useful
# skew read any slack.
if {[info exists ::env(CLUSTER_RTL_ECO)] && $::env(CLUSTER_RTL_ECO)} {
  repair_design -slew_margin 10 -cap_margin 10
  report_slack "port logic buffered"
}

# clock sinks of the compute domain
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $text -> early late]} {
  utl::error FLW 979 "eco: no clock tree path on the tile's clk pin in $::env(TILE_SLOW_LIB)"
}
set insertion [expr {($early + $late) / 2}]

# The arrival of a rising clock edge at a pin at the slow corner, in ps.
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

# The tree: each node is an instance (buffer, inverter or clock gate) whose
# output net is a clock net of clk; its sinks are register clock pins and the
# tiles' clk pins under it.
proc is_node {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[clock_port [$iterm getNet]] eq "clk"}]
    }
  }
  return 0
}

proc node_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc node_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc input_pin_name {inst} {
  return [$inst getName]/[[[node_input $inst] getMTerm] getName]
}

# children and sinks of a net
proc net_loads {net} {
  global insertion
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "eam_tile" && [[$iterm getMTerm] getName] eq "clk"} {
      lappend sinks [list [$inst getName]/clk $insertion]
    } elseif {[is_node $inst] && $iterm eq [node_input $inst]} {
      lappend children $inst
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list [$inst getName]/CLK 0.0]
    }
  }
  return [list $children $sinks]
}

# Latest sink arrival under each node, from the bottom, and the earliest.
array set latest {}
array set earliest {}
set all_sinks {}
set named_sinks {}
proc measure {inst} {
  global latest earliest all_sinks
  lassign [net_loads [node_output $inst]] children sinks
  set high -1e9
  set low 1e9
  foreach sink $sinks {
    lassign $sink pin offset
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set time [expr {$time + $offset}]
    lappend all_sinks $time
    lappend ::named_sinks [list $time $pin [$inst getName]]
    set high [expr {max($high, $time)}]
    set low [expr {min($low, $time)}]
  }
  foreach child $children {
    measure $child
    set high [expr {max($high, $latest($child))}]
    set low [expr {min($low, $earliest($child))}]
  }
  set latest($inst) $high
  set earliest($inst) $low
}

proc spread {label} {
  global all_sinks latest earliest
  set early [lrange [lsort -real -index 0 $::named_sinks] 0 9]
  foreach sink $early {
    lassign $sink time pin driver
    set node [[ord::get_db_block] findInst $driver]
    utl::info FLW 967 [format "eco %s: early sink %s at %.1f ps under %s (%.1f to %.1f ps)" $label $pin $time \
      $driver $earliest($node) $latest($node)]
  }
  set ::named_sinks {}
  set sorted [lsort -real $all_sinks]
  set count [llength $sorted]
  utl::info FLW 971 [format "eco %s: %d clock sinks of clk, %.1f to %.1f ps, median %.1f ps" \
    $label $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]]]
}

set port_net [[$block findBTerm clk] getNet]
lassign [net_loads $port_net] roots root_sinks
if {[llength $root_sinks] != 0} {
  utl::error FLW 978 "eco: [llength $root_sinks] clock sinks on the clk port's net"
}
sta::worst_slack_cmd max
foreach root $roots {
  measure $root
}
spread before
set target [lindex [lsort -real $all_sinks] end]

# A chain of delay cells ahead of a node's input, each next to the node.
set delay_cells 0
proc delay_chain {inst count} {
  global delay_cells dbu
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set step 0} {$step < $count} {incr step} {
    set pin [node_input $inst]
    set name clk_eco_delay_[incr delay_cells]
    insert_buffer -buffer_cell $::env(CLUSTER_CLOCK_DELAY_CELL) -net [get_nets [[$pin getNet] getName]] \
      -load_pins [get_pins [input_pin_name $inst]] -location $location -buffer_name $name \
      -net_name ${name}_out
  }
}

# One cell's delay, measured on the first chain between the cell's input and
# the node's.
set cell_delay 0.0
set padded_nodes 0
proc pad {inst added} {
  global latest target cell_delay padded_nodes
  # a node whose sinks have no arrival (behind a clock gate held off) is left
  if {$latest($inst) < -1e8} {
    return
  }
  set room [expr {$target - $latest($inst) - $added}]
  if {$cell_delay == 0.0 && $room > 0} {
    delay_chain $inst 1
    sta::worst_slack_cmd max
    set cell ""
    foreach iterm [[[node_input $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    set cell_delay [expr {[arrival [input_pin_name $inst]] - [arrival [$cell getName]/A]}]
    utl::info FLW 972 [format "eco: one %s adds %.1f ps at the slow corner" $::env(CLUSTER_CLOCK_DELAY_CELL) $cell_delay]
    set added [expr {$added + $cell_delay}]
    set room [expr {$room - $cell_delay}]
    incr padded_nodes
  }
  if {$cell_delay > 0.0 && $room >= $cell_delay} {
    set count [expr {int($room / $cell_delay)}]
    delay_chain $inst $count
    set added [expr {$added + $count * $cell_delay}]
    incr padded_nodes
  }
  lassign [net_loads [node_output $inst]] children sinks
  foreach child $children {
    pad $child $added
  }
}
# Up to three passes, each on the arrivals that the last one left: a cell's
# delay differs from node to node with the wire that it takes over.
for {set pass 1} {$pass <= 3} {incr pass} {
  set cells_before $delay_cells
  foreach root $roots {
    pad $root 0.0
  }
  utl::info FLW 973 [format "eco pass %d: %d delay cells in all at %d tree nodes, target %.1f ps" \
    $pass $delay_cells $padded_nodes $target]
  set all_sinks {}
  sta::worst_slack_cmd max
  foreach root $roots {
    measure $root
  }
  set target [lindex [lsort -real $all_sinks] end]
  if {$delay_cells == $cells_before} {
    break
  }
  spread "pass $pass"
}
spread planned
report_slack planned
dry clock

# An input port whose paths miss setup gets its input buffer at its pin:
# placement pulls the buffer to its loads, and the port's outside driver
# (BUFx4) then drives the long wire (fab_out_ready in run 21: 22.4 fF, 100 ps
# of slew, 54 ps before its buffer). A buffer of the same cell goes in at the
# pin and the old one comes out, so that the resizer estimates both nets.
set moved_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::worst_slack_cmd max
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
    continue
  }
  set slack [get_property [get_pins [$buffer getName]/Y] slack_max]
  if {$slack eq "INF" || $slack >= 0} {
    continue
  }
  # a buffer already within 5 um of its pin stays
  set box [$bterm getBBox]
  lassign [$buffer getLocation] bx by
  if {abs($bx - ([$box xMin] + [$box xMax]) / 2) + abs($by - ([$box yMin] + [$box yMax]) / 2) < 5 * $dbu} {
    continue
  }
  lappend port_buffers [list $bterm $buffer $slack]
}
foreach entry $port_buffers {
  lassign $entry bterm buffer slack
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set old [$buffer getName]
  set name eco_port_buffer_[incr moved_buffers]
  insert_buffer -buffer_cell [[$buffer getMaster] getName] -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out
  remove_buffers [get_cells $old]
  utl::info FLW 817 [format "eco: %s (setup %.1f ps) gets its input buffer at its pin, in place of %s" \
    [$bterm getName] $slack $old]
}
report_slack "port buffers"

# Useful skew where balance leaves a register short: a register whose D input
# misses setup gets up to three delay cells on its clock pin, as many as its
# miss asks and the slack of the paths that it launches allows, less a margin.
# Port budgets count from the mean arrival, so the registers that capture
# from fab_out_ready (128 enables behind one port) are the ones expected here.
set skew_margin 20.0
# The flat skew limit binds useful skew too: a skewed register's clock stays
# within CLUSTER_ECO_SKEW_BUDGET (ps) of the earliest compute register, a
# tile's flops counted from its clk pin plus its slow view's early insertion.
if {![info exists ::env(CLUSTER_ECO_SKEW_BUDGET)]} {
  set ::env(CLUSTER_ECO_SKEW_BUDGET) 85
}
proc earliest_flat {inst} {
  global early insertion
  lassign [net_loads [node_output $inst]] children sinks
  set low 1e9
  foreach sink $sinks {
    lassign $sink pin offset
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    if {$offset > 0} {
      set offset $early
    }
    set low [expr {min($low, $time + $offset)}]
  }
  foreach child $children {
    set low [expr {min($low, [earliest_flat $child])}]
  }
  return $low
}
sta::worst_slack_cmd max
set flat_floor 1e9
foreach root $roots {
  set flat_floor [expr {min($flat_floor, [earliest_flat $root])}]
}
set skew_ceiling [expr {$flat_floor + $::env(CLUSTER_ECO_SKEW_BUDGET)}]
# Sign-off holds every register on a port path within 5% of the period
# (44.45 ps) of the mean register arrival, at each corner: such a register
# stays CLUSTER_ECO_PORT_SKEW (ps) above the mean at most.
if {![info exists ::env(CLUSTER_ECO_PORT_SKEW)]} {
  set ::env(CLUSTER_ECO_PORT_SKEW) 34
}
proc register_arrivals {inst} {
  lassign [net_loads [node_output $inst]] children sinks
  set times {}
  foreach sink $sinks {
    lassign $sink pin offset
    if {$offset == 0} {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  foreach child $children {
    lappend times {*}[register_arrivals $child]
  }
  return $times
}
set register_times {}
foreach root $roots {
  lappend register_times {*}[register_arrivals $root]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set port_ceiling [expr {$mean_arrival + $::env(CLUSTER_ECO_PORT_SKEW)}]
utl::info FLW 816 [format "eco: earliest compute register at %.1f ps, mean register arrival %.1f ps; useful skew up to %.1f ps, %.1f ps on port paths" \
  $flat_floor $mean_arrival $skew_ceiling $port_ceiling]
# Registers on port paths, from one search each way: a search for every
# register took over 15 minutes once the port logic was new.
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [$path pin]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
proc on_port_path {register} {
  return [dict exists $::port_registers $register]
}
set skewed_registers 0
set skewed_from_ports 0
set skew_cells 0
sta::worst_slack_cmd max
set skew_groups [dict create]
if {$cell_delay <= 0.0} {
  utl::error FLW 815 "eco: no delay cell was measured, so useful skew has no step"
}
# Names first: a later slack query updates the timer and frees the path list.
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  lappend misses [list [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]]
}
foreach miss_entry $misses {
  lassign $miss_entry end_name start_name
  set end_pin [get_pins -quiet $end_name]
  if {$end_pin eq "" || [get_property $end_pin lib_pin_name] ne "D"} {
    continue
  }
  set cell [get_cells -of_objects $end_pin]
  set register [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set launch ""
  foreach output {QN Q} {
    set pin [get_pins -quiet $register/$output]
    if {$pin ne ""} {
      set launch [get_property $pin slack_max]
    }
  }
  if {$launch eq "" || $launch eq "INF"} {
    set launch 1e6
  }
  set miss [expr {-[get_property $end_pin slack_max]}]
  set room [expr {int(floor(($launch - $skew_margin) / $cell_delay))}]
  set clock_arrival [arrival $register/CLK]
  if {$clock_arrival eq ""} {
    continue
  }
  set ceiling $skew_ceiling
  if {[on_port_path $register]} {
    set ceiling [expr {min($ceiling, $port_ceiling)}]
  }
  set allowed [expr {int(floor(($ceiling - $clock_arrival) / $cell_delay))}]
  set count [expr {min(3, $room, $allowed, int(ceil($miss / $cell_delay)))}]
  if {$count < 1} {
    continue
  }
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend skew_groups [list $clock_net $count] [list $register $inst]
  incr skewed_registers
  if {[get_ports -quiet $start_name] ne ""} {
    incr skewed_from_ports
  }
}
dict for {key registers} $skew_groups {
  lassign $key clock_net count
  set x 0
  set y 0
  foreach entry $registers {
    lassign [[lindex $entry 1] getLocation] rx ry
    set x [expr {$x + double($rx) / $dbu / [llength $registers]}]
    set y [expr {$y + double($ry) / $dbu / [llength $registers]}]
  }
  set pins [lmap entry $registers {set _ [lindex $entry 0]/CLK}]
  for {set step 0} {$step < $count} {incr step} {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    set name clk_eco_skew_[incr skew_cells]
    insert_buffer -buffer_cell $::env(CLUSTER_CLOCK_DELAY_CELL) -net [get_nets $net] \
      -load_pins [get_pins $pins] -location [list $x $y] -buffer_name $name -net_name ${name}_out
  }
}
utl::info FLW 814 "eco: useful skew on $skewed_registers registers ($skewed_from_ports capturing from a port), $skew_cells delay cells"

# Hold buffers that the unbalanced tree needed: on each path that misses
# setup, a hold buffer in a chain (one load, an input net of few loads) goes
# while the hold slack after it exceeds the margin and a buffer's delay at
# the fast corner. Slacks are in the SDC's unit, ps.
set hold_step 15.0
set candidates {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  set output [get_pins -quiet $name/Y]
  if {$output eq ""} {
    continue
  }
  set setup [get_property $output slack_max]
  if {$setup ne "" && $setup < 0} {
    lappend candidates [list $setup $name]
  }
}
set removed 0
foreach entry [lsort -real -index 0 $candidates] {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] != 0
      || [llength [$output getITerms]] != 2 || [llength [$input getITerms]] > 4} {
    continue
  }
  set hold [get_property [get_pins $name/Y] slack_min]
  set setup [get_property [get_pins $name/Y] slack_max]
  if {$setup < 0 && $hold > $::env(CLUSTER_ECO_HOLD_MARGIN) + $hold_step} {
    remove_buffers [get_cells $name]
    incr removed
  }
}
utl::info FLW 968 "eco: $removed of [llength $candidates] hold buffers on failing setup paths removed"
report_slack unbuffered

# repairs
utl::info FLW 974 "eco: [slew_violations] slew violations before repair"
repair_design -slew_margin 10 -cap_margin 10
utl::info FLW 975 "eco: [slew_violations] slew violations after repair"
repair_timing -setup -setup_margin $::env(CLUSTER_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CLUSTER_ECO_HOLD_MARGIN)
report_slack repaired
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
dry 1

# Legalise new and resized cells, the rest locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [cell_signature $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# routing, as the flow's stages route
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 977 "eco: $wires wires removed"
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] route_layers.tcl]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ne ""} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement
}
# old guides back on every net whose pins did not change
set kept_guides 0
set new_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists net_pins_before($name)] || $net_pins_before($name) ne [net_pin_signature $net]} {
    incr new_guides
    continue
  }
  $net clearGuides
  foreach guide $net_guides_before($name) {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
  incr kept_guides
}
utl::info FLW 818 "eco: $kept_guides nets keep their guides, $new_guides take the new global route's"
dry guides
# As many passes as the flow's detailed routing (CLUSTER_ROUTE_PASSES in cluster.mk).
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -drc_report_iter_step 5 -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# the spine's scan chains as the layout now has them, for the scan shift check
::absent_slots::scan_chain_report $::env(REPORTS_DIR)/5_4_scan_chains.txt 32 39

# figures of the routed ECO
extract_all
report_slack routed
set all_sinks {}
sta::worst_slack_cmd max
foreach root $roots {
  measure $root
}
spread routed
utl::info FLW 969 "eco: [slew_violations] slew violations after routing"
