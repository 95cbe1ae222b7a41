# Post-route threshold swaps of the cluster: the last setup, hold and slew
# misses of a routed layout, fixed without touching a wire
#
# Runs under ORFS 'make run' on CLUSTER_SWAP_INPUT (a routed and filled
# layout in the results folder) and writes the swaps to vt_swaps.txt in the
# objects folder; vt_apply.tcl puts them on the layout and writes
# CLUSTER_SWAP_OUTPUT with its SDC.
# An ASAP7 cell's RVT (_R), LVT (_L) and SLVT (_SL) flavours have the same
# size, pins and obstructions and differ only in their implant layers, so swapping one
# for the other changes no wire, and the extracted parasitics stay those of
# the layout. A post-route repair that adds or resizes cells needs their
# nets routed again, and routing every net again moved slack by tens of ps
# in run cluster-34's ECO rounds.
#
# In turn, at the extracted parasitics:
# - each driver of a pin over its slew limit, LVT, goes to SLVT, unless that
#   takes its hold slack below the hold margin;
# - in rounds, the LVT cells of each path whose setup slack is below
#   CLUSTER_SWAP_SETUP_MARGIN ps go to SLVT, worst path first, unless that
#   takes a cell's hold slack below the hold margin; and on each path that
#   still misses setup, its two registers and the clock cells that only its
#   launch passes go to SLVT, each kept only if the whole design gains (see
#   the setup rounds below); and on each path still under the margin, the
#   LVT clock buffers that clock its capturing instance alone go to RVT,
#   each kept on the same terms;
# - the SLVT cells of each path that misses hold by less than
#   CLUSTER_SWAP_HOLD_MARGIN ps go to LVT, one at a time, and a swap is
#   undone if it takes the cell's own setup slack below the setup margin.
# At the end, every instance must stand where it stood, with the same pins
# and nets and the same master but for its flavour, or the stage stops.
# Every swap is logged; a miss that no swap fixes stays.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {CLUSTER_SWAP_INPUT CLUSTER_SWAP_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 850 "vt swap: $name is not set"
  }
}
# The layout without the SDC that the earlier stage wrote: that SDC names the
# port budgets' reference register as the clock tree synthesis chose it
# (the register nearest the mean clock arrival then), and two ECO rounds
# have moved the arrivals since. Run cluster-32's sign-off measured the
# port budgets from u_output.g_row[0].g_component[4].component_q[29] at
# 674.6 ps at SS, this stage from the written SDC's
# u_output.g_atom[8].position_q[58] at 666.5 ps, so scan_in[28] read +3.9 ps
# here and -4.2 ps in sign-off. The committed SDC is sourced below, after
# the extraction, as sign-off does.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(CLUSTER_SWAP_INPUT).odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_port.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]
source /opt/signoff/sdc.tcl

foreach {name value} {CLUSTER_SWAP_SETUP_MARGIN 5 CLUSTER_SWAP_HOLD_MARGIN 3} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
# in seconds, as the timer's own commands (sta::worst_slack_cmd) give slack
set setup_margin [expr {$::env(CLUSTER_SWAP_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(CLUSTER_SWAP_HOLD_MARGIN) * 1e-12}]
# and in the session's time unit (ps), which find_timing_paths -slack_max
# takes and get_property gives; until run cluster-33 this stage passed the
# margins in seconds there too, so both stood at 0 in effect
set setup_margin_ui [sta::time_sta_ui $setup_margin]
set hold_margin_ui [sta::time_sta_ui $hold_margin]

set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(OBJECTS_DIR)/vt_swap.spef

# RVT buffers and inverters for the capture clocks (see the setup rounds).
# The flow reads RVT Liberty views of the buffers for the ports' drivers but
# not the RVT LEF, so it marks those cells don't-use (ORD-2056, and
# *_ASAP7_75t_R in DONT_USE_CELLS); their masters come from the kit's RVT
# LEF here, and only this step uses them.
set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[$db findMaster BUFx4_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $rvt_lef
}
if {[$db findMaster BUFx4_ASAP7_75t_R] eq "NULL"} {
  utl::error FLW 870 "vt swap: no RVT masters from $rvt_lef"
}

# After swaps the timer's incremental worst slack can be stale (it read
# -1281.8 ps where every path read -52.8 ps on run 20's layout), so each
# report and each round of swaps starts from a full update.
proc report_slack {label} {
  sta::find_timing -full_update
  utl::info FLW 851 [format "vt swap %s: setup %.1f ps (TNS %.0f), hold %.1f ps, %d slew violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
}

# The other flavour's master of an instance, or "" if there is none to use.
# A don't-use pattern that the instance's own master already matches does
# not bar its other flavour: the swap adds no cell of that kind and changes
# only the implant of one that the flow placed (such as a scan register,
# SDF*).
proc flavour {inst from to} {
  global db
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
    return ""
  }
  set master [$db findMaster $other]
  if {$master eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $other] && ![string match $pattern $name]} {
      return ""
    }
  }
  return $master
}

# The RVT master of an LVT buffer or inverter of a clock tree, or "" if
# there is none with a Liberty view; the don't-use pattern of RVT cells is
# the flow's, for want of their LEF masters, which this stage reads.
proc rvt_flavour {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} other]} {
    return ""
  }
  set master [$db findMaster $other]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$other]] == 0} {
    return ""
  }
  return $master
}

# an instance as placed and connected, its master without the flavour
proc inst_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort $pins]"
}
proc flat_signature {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)\M} [inst_signature $inst] {_ASAP7_75t}]
}
set signature [dict create]
set flat [dict create]
foreach inst [$block getInsts] {
  dict set signature [$inst getName] [inst_signature $inst]
  dict set flat [$inst getName] [flat_signature $inst]
}
set swapped [dict create]

set swaps 0
set log [open $::env(REPORTS_DIR)/vt_swap.log w]
proc swap {inst master reason} {
  global swaps log swapped
  dict set swapped [$inst getName] 1
  puts $log "[$inst getName] [[$inst getMaster] getName] -> [$master getName] ($reason)"
  # through the timer, so that its incremental update sees the change
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [$master getName]] 0]
  if {[$inst getMaster] ne $master} {
    utl::error FLW 857 "vt swap: [$inst getName] did not take [$master getName]"
  }
  incr swaps
}

# the logic instances on a path's data part, from its start point
proc path_insts {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

set spef_corners {}
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The committed SDC on the extracted layout, with the tree built, so that the
# port budgets count from the register nearest today's mean arrival. With
# both corners loaded, that is the register nearest the mean at both, where
# sign-off, one corner to a session, takes the nearest at each; the
# reference's distance from each corner's mean is logged.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC_FILE)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  # arrivals as of the whole SDC
  sta::worst_slack_cmd max
  set offsets {}
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  dict for {corner arrival} [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock] {
    lappend offsets [format "%s %.1f ps from the mean" $corner \
      [expr {[sta::time_sta_ui $arrival] - [mean_clock_arrival $clock $corner]}]]
  }
  utl::info FLW 869 "vt swap: port budgets of $clock count from $label ([join $offsets {, }])"
}
report_slack routed

# the worst setup (max) or hold (min) slack through an instance's outputs
proc inst_slack {inst min_max} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$min_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}


# slew: drivers of pins over their limit, from the checks' report
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000 -no_line_splits
set text [sta::redirect_string_end]
set slew_swaps 0
set slew_pins 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  incr slew_pins
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pin_name]
  }
  if {[llength $pin] == 0} {
    utl::error FLW 854 "vt swap: no pin $pin_name from the slew report"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [flavour $inst L SL]
    if {$master eq ""} {
      continue
    }
    set old [$inst getMaster]
    set before [inst_slack $inst min]
    swap $inst $master "slew at $pin_name"
    set after [inst_slack $inst min]
    if {$after < $hold_margin_ui && $after < $before} {
      swap $inst $old "undone: hold"
    } else {
      incr slew_swaps
    }
  }
}
if {$slew_pins == 0 && [sta::max_slew_violation_count] > 0} {
  utl::error FLW 855 "vt swap: no slew violation read from the report, [sta::max_slew_violation_count] counted"
}
utl::info FLW 856 "vt swap: $slew_pins pins over their slew limit, $slew_swaps drivers swapped"
report_slack "slew swapped ($slew_swaps)"

# Setup, in rounds, each on the paths that the last round left:
# - data: the LVT cells of each path under the margin go to SLVT, worst path
#   first; a swap is undone if it takes the cell's hold slack below the
#   hold margin (or lower, where it was already below), and that cell is
#   not tried again. Each round takes every endpoint's worst path as the
#   last round left it. (The resizer's own threshold swap, repair_timing
#   -sequence vt_swap, crashed on this layout.)
# - registers and launch clocks: on each path that still misses setup, the
#   capturing register (a shorter setup time), the launching register and
#   the clock cells that only the launching register's clock path holds
#   (below the last cell that it shares with the capturing register's) go to
#   SLVT, nearest the register first, so that the launch comes earlier. A
#   register or a clock cell also times other paths, so each swap is kept
#   only if, over the whole design, the worst setup slack does not fall, the
#   total negative slack rises, no hold slack falls below the hold margin
#   where it was not already, and no slew violation is added. (Run
#   cluster-30: the embedding evaluator's second step launched 71 ps after
#   it captured, behind a delay cell of the balance.)
proc clock_cells {inst} {
  set cells {}
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    # a tile's clock pin
    set clock_pin [$inst findITerm clk]
  }
  if {$clock_pin eq "NULL"} {
    return $cells
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend cells $cell
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $cells
}
# The clock cells that time the instance alone: from its clock pin up, each
# buffer, inverter or gate whose output has no other load.
proc own_clock_cells {inst} {
  set own {}
  foreach cell [clock_cells $inst] {
    set loads -1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
      }
    }
    if {$loads != 1} {
      break
    }
    lappend own $cell
  }
  return $own
}
# the sum of each endpoint's setup slack under the margin, less the margin
proc margin_tns {} {
  global setup_margin_ui
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin_ui] {
    set sum [expr {$sum + [get_property $path_end slack] - $setup_margin_ui}]
  }
  return [sta::time_ui_sta $sum]
}
proc design_figures {} {
  sta::find_timing -full_update
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count]]
}
set setup_swaps 0
set clock_swaps 0
set clock_tries 0
set capture_swaps 0
set capture_tries 0
set refused [dict create]
for {set round 0} {$round < 50} {incr round} {
  # (a swap leaves the path objects stale, so they are read first)
  sta::find_timing -full_update
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin_ui -sort_by_slack] {
    lappend paths [get_full_name [get_property $path_end startpoint]]>[get_full_name [get_property $path_end endpoint]] \
      [path_insts $path_end]
  }
  set progress 0
  foreach {key insts} $paths {
    set endpoint [lindex [split $key >] end]
    set done {}
    foreach inst $insts {
      if {[dict exists $refused [$inst getName]]} {
        continue
      }
      set master [flavour $inst L SL]
      if {$master ne ""} {
        lappend done [list $inst [$inst getMaster] [inst_slack $inst min]]
        swap $inst $master "setup at $endpoint"
      }
    }
    if {[llength $done] == 0} {
      continue
    }
    set kept 0
    foreach item $done {
      lassign $item inst master before
      set after [inst_slack $inst min]
      if {$after < $hold_margin_ui && $after < $before} {
        swap $inst $master "undone: hold"
        dict set refused [$inst getName] 1
      } else {
        incr kept
      }
    }
    if {$kept > 0} {
      incr setup_swaps $kept
      incr progress
    }
  }

  # A cell whose swap was undone is tried again in a later round, once other
  # swaps have moved the worst path; a swapped cell has no LVT flavour left.
  sta::find_timing -full_update
  set candidates {}
  set clock_tried [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
    set end [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$start eq "NULL" || $end eq "NULL"} {
      continue
    }
    set capture [clock_cells [$end getInst]]
    # the capturing register (a shorter setup time) and the launching one
    # first, then the launching register's clock cells
    if {![dict exists $clock_tried [[$end getInst] getName]]} {
      dict set clock_tried [[$end getInst] getName] 1
      lappend candidates [list [$end getInst] "capture register at [get_full_name [get_property $path_end endpoint]]"]
    }
    foreach cell [concat [list [$start getInst]] [clock_cells [$start getInst]]] {
      if {[lsearch -exact $capture $cell] >= 0} {
        break
      }
      if {![dict exists $clock_tried [$cell getName]]} {
        dict set clock_tried [$cell getName] 1
        lappend candidates [list $cell "launch at [get_full_name [get_property $path_end endpoint]]"]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate cell reason
    set master [flavour $cell L SL]
    if {$master eq ""} {
      continue
    }
    incr clock_tries
    lassign [design_figures] setup tns hold slews
    set old [$cell getMaster]
    swap $cell $master $reason
    lassign [design_figures] setup_after tns_after hold_after slews_after
    if {$setup_after < $setup || $tns_after <= $tns || ($hold_after < $hold_margin && $hold_after < $hold)
        || $slews_after > $slews} {
      swap $cell $old [format "undone: setup %.1f ps, TNS %.0f ps, hold %.1f ps, %d slew violations" \
        [expr {$setup_after * 1e12}] [expr {$tns_after * 1e12}] [expr {$hold_after * 1e12}] $slews_after]
    } else {
      incr clock_swaps
      incr progress
    }
  }

  # Capture clocks: on each path still under the setup margin, the LVT
  # buffers and inverters that clock its capturing instance alone go to RVT,
  # nearest the instance first, so that the capture comes later. This is
  # the one step for a path that starts at a port (whose launch is the port
  # budget's reference register) into a tile whose data cells are SLVT
  # already (run cluster-32: scan_in[28] into tile (3,0), -4.2 ps). A later
  # capture takes time from the paths that the instance launches and gives
  # it to the hold checks at its inputs, so each swap is kept only if the
  # worst setup slack does not fall, the sum of slack under the margin
  # rises, no hold slack falls below the hold margin where it was not
  # already, and no slew violation is added.
  sta::find_timing -full_update
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin_ui -sort_by_slack] {
    set end [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$end eq "NULL"} {
      continue
    }
    foreach cell [own_clock_cells [$end getInst]] {
      if {![dict exists $clock_tried [$cell getName]]} {
        dict set clock_tried [$cell getName] 1
        lappend candidates [list $cell "capture at [get_full_name [get_property $path_end endpoint]]"]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate cell reason
    set master [rvt_flavour $cell]
    if {$master eq ""} {
      continue
    }
    incr capture_tries
    lassign [design_figures] setup tns hold slews
    set under [margin_tns]
    set old [$cell getMaster]
    swap $cell $master $reason
    lassign [design_figures] setup_after tns_after hold_after slews_after
    set under_after [margin_tns]
    if {$setup_after < $setup || $under_after <= $under || ($hold_after < $hold_margin && $hold_after < $hold)
        || $slews_after > $slews} {
      swap $cell $old [format "undone: setup %.1f ps, %.1f ps under the margin, hold %.1f ps, %d slew violations" \
        [expr {$setup_after * 1e12}] [expr {$under_after * 1e12}] [expr {$hold_after * 1e12}] $slews_after]
    } else {
      incr capture_swaps
      incr progress
    }
  }
  report_slack "setup round $round"
  if {$progress == 0} {
    break
  }
}
utl::info FLW 849 "vt swap: $setup_swaps data path cells swapped; $clock_tries launch clock cells tried, $clock_swaps swapped"
utl::info FLW 871 "vt swap: $capture_tries capture clock cells tried, $capture_swaps swapped to RVT"
report_slack "setup swapped ($setup_swaps, $clock_swaps, $capture_swaps)"

# hold: SLVT cells of failing paths back to LVT, one at a time; a swap is
# undone if it takes the cell's setup slack below the margin (or lower,
# where it was already below)
set hold_swaps 0
sta::find_timing -full_update
set paths {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin_ui -sort_by_slack] {
  lappend paths [get_full_name [get_property $path_end endpoint]] [path_insts $path_end]
}
foreach {endpoint insts} $paths {
  foreach inst $insts {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 0} {
      set pin [get_ports $endpoint]
    }
    if {[get_property $pin slack_min] >= $hold_margin_ui} {
      break
    }
    set master [flavour $inst SL L]
    if {$master eq ""} {
      continue
    }
    set old [$inst getMaster]
    set before [inst_slack $inst max]
    swap $inst $master "hold at $endpoint"
    set after [inst_slack $inst max]
    if {$after < $setup_margin_ui && $after < $before} {
      swap $inst $old "undone: setup"
    } else {
      incr hold_swaps
    }
  }
}
report_slack "hold swapped ($hold_swaps)"

# hold: RVT on paths still under the margin
# A path from one scan flop straight into the next one's SI has no SLVT cell
# to give back, and run cluster-38's second ECO left two such pins 0.5 ps
# short at FF. The path's LVT buffers and then its launching register go to
# RVT, whose clock-to-output is slower, each kept only if the endpoint's hold
# rises and the cell's setup slack stays above the margin (or does not fall
# where it was below). The kit's RVT registers are read here for this alone.
foreach {corner library} [list slow asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fast asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib] {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$library
}
proc rvt_register {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} other]} {
    return ""
  }
  set master [$db findMaster $other]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$other]] == 0} {
    return ""
  }
  return $master
}
set rvt_hold_swaps 0
sta::find_timing -full_update
set paths {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin_ui -sort_by_slack] {
  set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
  set insts [path_insts $path_end]
  if {$start ne "NULL"} {
    lappend insts [$start getInst]
  }
  lappend paths [get_full_name [get_property $path_end endpoint]] $insts
}
foreach {endpoint insts} $paths {
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] == 0} {
    set pin [get_ports $endpoint]
  }
  foreach inst $insts {
    set hold [get_property $pin slack_min]
    if {$hold >= $hold_margin_ui} {
      break
    }
    set master [rvt_flavour $inst]
    if {$master eq ""} {
      set master [rvt_register $inst]
    }
    if {$master eq ""} {
      continue
    }
    set old [$inst getMaster]
    set before [inst_slack $inst max]
    swap $inst $master "hold at $endpoint, RVT"
    sta::find_timing -full_update
    set after [inst_slack $inst max]
    if {[get_property $pin slack_min] <= $hold || ($after < $setup_margin_ui && $after < $before)} {
      swap $inst $old "undone: hold or setup"
    } else {
      incr rvt_hold_swaps
    }
  }
}
report_slack "hold to RVT ($rvt_hold_swaps)"
close $log
utl::info FLW 852 "vt swap: $swaps swaps logged in $::env(REPORTS_DIR)/vt_swap.log"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1

# Nothing but flavours may have changed: the same instances, places, pins
# and nets.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $flat $name] || [dict get $flat $name] ne [flat_signature $inst]} {
    utl::warn FLW 858 "vt swap: $name changed beyond its flavour"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $flat]} {
  utl::error FLW 859 "vt swap: $changed instances changed beyond their flavour, [llength [$block getInsts]] instances for [dict size $flat]"
}
set flavoured {}
foreach inst [$block getInsts] {
  if {[dict get $signature [$inst getName]] ne [inst_signature $inst]} {
    lappend flavoured [list [$inst getName] [[$inst getMaster] getName]]
  }
}
utl::info FLW 860 "vt swap: [llength $flavoured] cells of another flavour than in the routed layout"

if {[info exists ::env(CLUSTER_SWAP_DRY)] && $::env(CLUSTER_SWAP_DRY) eq "1"} {
  utl::info FLW 853 "vt swap: trial, nothing written"
  exit
}
# The extraction above dropped the wires' patches from this session's
# database (a layout written from it failed sign-off's routing check with
# 10,851 M2 minimum-area violations), so vt_apply.tcl puts the swaps on the
# routed layout in a session of its own.
set file [open $::env(OBJECTS_DIR)/vt_swaps.txt w]
foreach item $flavoured {
  puts $file [join $item " "]
}
close $file
