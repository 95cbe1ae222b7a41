# Second round of the cluster's post-route ECO: repairs on the extracted
# parasitics of the first round's routed layout
#
# Runs under ORFS 'make run' on CLUSTER_ECO2_INPUT (the first round's routed
# layout in the results folder) and writes CLUSTER_ECO2_OUTPUT with its SDC.
#
# The first round (eco.tcl) makes the RTL ECO's change, balances the clock
# tree and repairs, all on parasitics that are placement estimates for every
# net that it changes (run cluster-28: 1,331 nets that the RTL ECO changed,
# 315 delay cells, 1,417 hold buffers), and routes every net again. Routed,
# run 28 moved against its figures before routing: clock arrivals by -17 to
# +23 ps at the slow corner, setup from +18.4 to -43.0 ps and hold from +10.0
# to -11.9 ps. Over all nets the estimate is near the extraction (on run 28's
# routed layout, extracted wire capacitance is 1.10 times the estimate on
# signal nets and 0.98 times on clock nets), but single nets differ: on the
# embedding evaluator's second step, whose worst path lost 67 ps, one net
# read 25.7 fF before routing and 41.6 fF routed; the capture clock of the
# worst hold miss came 23 ps later at the fast corner, 24 ps of it in one
# delay cell's input wire.
#
# This round starts where every net has its extracted network, changes only
# what the misses left ask for, and routes again with every net whose pins
# did not change on its old guides, so that only the changed nets take new
# routes. No balance here: a second balance of a balanced tree made the
# spread worse in a trial (50 to 64 ps). In turn:
# - the port registers' clock gates take their scan enable from a buffer of
#   their own (run 29: 22 of 30 slew misses at SS were their SE pins, which
#   port_gates.tcl put on the port registers' own scan enable nets);
# - slew and capacitance repair with 20% margins, as after the flow's global
#   route, since a changed net has only its estimate;
# - useful skew where a register misses setup and the paths that it launches
#   have room, within the flat skew and port limits (as in eco.tcl);
# - hold buffers off paths that miss setup, then setup and hold repair with
#   margins.
#
# CLUSTER_ECO_DRY = extracted, 1 or guides stops after the first extraction,
# before routing or after the global route, and writes no database (trials).

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {CLUSTER_ECO2_INPUT CLUSTER_ECO2_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 860 "eco round 2: $name is not set"
  }
}
load_design $::env(CLUSTER_ECO2_INPUT).odb $::env(CLUSTER_ECO2_INPUT).sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_port.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]
source /opt/signoff/sdc.tcl

# Margins on the extracted parasitics, in ps. Only the changed nets take new
# routes here, so the margins are the first round's.
if {![info exists ::env(CLUSTER_ECO_HOLD_MARGIN)]} {
  set ::env(CLUSTER_ECO_HOLD_MARGIN) 10
}
if {![info exists ::env(CLUSTER_ECO_SETUP_MARGIN)]} {
  set ::env(CLUSTER_ECO_SETUP_MARGIN) 20
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(OBJECTS_DIR)/eco2.spef

# Extracted parasitics on every routed net; a net without wires keeps the
# placement estimate, set first.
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
  sta::find_timing -full_update
  utl::info FLW 861 [format "eco round 2 %s: setup %.1f ps (TNS %.0f), hold %.1f ps, %d slew violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
}

proc dry {stage} {
  if {[info exists ::env(CLUSTER_ECO_DRY)] && $::env(CLUSTER_ECO_DRY) eq $stage} {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    utl::info FLW 862 "eco round 2: trial, nothing written"
    exit
  }
}

proc cell_signature {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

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

remove_fillers
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [cell_signature $inst]
}
# each net's pins and guides as loaded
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
if {[array size net_guides_before] == 0} {
  utl::error FLW 863 "eco round 2: $::env(CLUSTER_ECO2_INPUT).odb holds no routing guides"
}

# A net whose pins changed loses its wires, which may end on a pin that left
# it, and takes the placement estimate until it is routed again.
proc unroute_changed {} {
  global block net_pins_before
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
  return $unrouted
}

# The port registers' clock gates (port_gates.tcl, prefix.u_cell_N) share one
# scan enable net with the registers that they clock. A buffer fed from that
# net at the gates' centre drives their SE pins alone.
proc gate_scan_buffer {prefix} {
  global block dbu
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $prefix.u_cell_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 864 "eco round 2: no clock gates $prefix.u_cell_N"
  }
  set scan_net [[[lindex $gates 0] findITerm SE] getNet]
  if {$scan_net eq "NULL"} {
    utl::error FLW 865 "eco round 2: [[lindex $gates 0] getName]/SE is open"
  }
  set x 0.0
  set y 0.0
  foreach gate $gates {
    if {[[$gate findITerm SE] getNet] ne $scan_net} {
      utl::error FLW 866 "eco round 2: the clock gates $prefix.u_cell_N are on more than one scan enable net"
    }
    lassign [$gate getLocation] gx gy
    set x [expr {$x + double($gx) / [llength $gates]}]
    set y [expr {$y + double($gy) / [llength $gates]}]
  }
  set db [ord::get_db]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $prefix.scan_buffer]
  [$buffer findITerm A] connect $scan_net
  set gate_scan [odb::dbNet_create $block $prefix.scan_en]
  [$buffer findITerm Y] connect $gate_scan
  foreach gate $gates {
    set pin [$gate findITerm SE]
    $pin disconnect
    $pin connect $gate_scan
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 867 [format "eco round 2: %d clock gates %s.u_cell_N take SE from %s at (%.1f, %.1f) um, fed from %s" \
    [llength $gates] $prefix [$buffer getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$scan_net getName]]
}
gate_scan_buffer u_output.u_gate_data
gate_scan_buffer u_fabric_in.u_gate_word
utl::info FLW 868 "eco round 2: [unroute_changed] nets with changed pins lose their wires"

extract_all
report_slack extracted
dry extracted

# slew and capacitance
repair_design -slew_margin 20 -cap_margin 20
report_slack "slew repaired"

# The tree as eco.tcl walks it: each node is a buffer, inverter or clock gate
# on a clock net of clk; its sinks are register clock pins and the tiles' clk
# pins (offset by the tile's insertion delay).
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $text -> early late]} {
  utl::error FLW 869 "eco round 2: no clock tree path on the tile's clk pin in $::env(TILE_SLOW_LIB)"
}
set insertion [expr {($early + $late) / 2}]

# the arrival of a rising clock edge at a pin at the slow corner, in ps
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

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
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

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

set port_net [[$block findBTerm clk] getNet]
lassign [net_loads $port_net] roots root_sinks
sta::find_timing -full_update

# One delay cell's delay at the slow corner: the median over the first
# round's delay cells that drive a single tree node.
set delays {}
foreach inst [$block getInsts] {
  if {![string match clk_eco_delay_* [$inst getName]] || [llength $delays] >= 50} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set to [arrival [[$load getInst] getName]/[[$load getMTerm] getName]]
  set from [arrival [$inst getName]/A]
  if {$to ne "" && $from ne ""} {
    lappend delays [expr {$to - $from}]
  }
}
if {[llength $delays] < 10} {
  utl::error FLW 870 "eco round 2: [llength $delays] delay cells of the first round measured, too few for a step"
}
set cell_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
utl::info FLW 871 [format "eco round 2: one %s adds %.1f ps at the slow corner (median of %d)" \
  $::env(CLUSTER_CLOCK_DELAY_CELL) $cell_delay [llength $delays]]

# Useful skew, as in eco.tcl: a register whose D input misses setup gets up to
# three delay cells on its clock pin, as many as its miss asks and the slack
# of the paths that it launches allows, less a margin, while its clock stays
# within CLUSTER_ECO_SKEW_BUDGET of the earliest compute register (a tile's
# flops counted from its clk pin plus its slow view's early insertion) and,
# on a port path, CLUSTER_ECO_PORT_SKEW above the mean register arrival.
set skew_margin 20.0
if {![info exists ::env(CLUSTER_ECO_SKEW_BUDGET)]} {
  set ::env(CLUSTER_ECO_SKEW_BUDGET) 85
}
if {![info exists ::env(CLUSTER_ECO_PORT_SKEW)]} {
  set ::env(CLUSTER_ECO_PORT_SKEW) 34
}
proc earliest_flat {inst} {
  global early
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
set flat_floor 1e9
set register_times {}
foreach root $roots {
  set flat_floor [expr {min($flat_floor, [earliest_flat $root])}]
  lappend register_times {*}[register_arrivals $root]
}
set skew_ceiling [expr {$flat_floor + $::env(CLUSTER_ECO_SKEW_BUDGET)}]
set mean_arrival [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set port_ceiling [expr {$mean_arrival + $::env(CLUSTER_ECO_PORT_SKEW)}]
utl::info FLW 872 [format "eco round 2: earliest compute register at %.1f ps, mean register arrival %.1f ps; useful skew up to %.1f ps, %.1f ps on port paths" \
  $flat_floor $mean_arrival $skew_ceiling $port_ceiling]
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
sta::find_timing -full_update
# names first: a later slack query updates the timer and frees the path list
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(CLUSTER_ECO_SETUP_MARGIN)] {
  lappend misses [get_full_name [$path pin]]
}
set skew_groups [dict create]
set skewed_registers 0
foreach end_name $misses {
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
  # the miss counts against the setup margin
  set miss [expr {$::env(CLUSTER_ECO_SETUP_MARGIN) - [get_property $end_pin slack_max]}]
  set room [expr {int(floor(($launch - $skew_margin) / $cell_delay))}]
  set clock_arrival [arrival $register/CLK]
  if {$clock_arrival eq ""} {
    continue
  }
  set ceiling $skew_ceiling
  if {[dict exists $port_registers $register]} {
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
}
set skew_cells 0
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
    set name clk_eco2_skew_[incr skew_cells]
    insert_buffer -buffer_cell $::env(CLUSTER_CLOCK_DELAY_CELL) -net [get_nets $net] \
      -load_pins [get_pins $pins] -location [list $x $y] -buffer_name $name -net_name ${name}_out
  }
}
utl::info FLW 873 "eco round 2: useful skew on $skewed_registers registers, $skew_cells delay cells"
report_slack "useful skew"

# Hold buffers on paths that miss setup go, as in eco.tcl, while the hold
# slack after each stays above the margin and a buffer's delay at the fast
# corner.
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
utl::info FLW 874 "eco round 2: $removed of [llength $candidates] hold buffers on failing setup paths removed"

repair_timing -setup -setup_margin $::env(CLUSTER_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CLUSTER_ECO_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 20
report_slack repaired
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
dry 1

# Legalise new and resized cells, the rest locked meanwhile.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [cell_signature $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![info exists cell_before($name)] || $cell_before($name) ne [cell_signature $inst]} {
    incr changed_cells
  }
}
utl::info FLW 875 "eco round 2: $changed_cells new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Routing as in eco.tcl: every wire goes, the global route runs for the new
# nets' guides, and every net whose pins did not change gets its old guides.
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 876 "eco round 2: $wires wires removed"
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] route_layers.tcl]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ne ""} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement
}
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
utl::info FLW 877 "eco round 2: $kept_guides nets keep their guides, $new_guides take the new global route's"
dry guides
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco2_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco2.log \
  -drc_report_iter_step 5 -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(CLUSTER_ECO2_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(CLUSTER_ECO2_OUTPUT).sdc

# figures of the routed round (run cluster-30 stopped with "Ambiguous command
# name" in a report_checks -path_delay min here, after writing its layout;
# sign-off reports the paths)
extract_all
report_slack routed
