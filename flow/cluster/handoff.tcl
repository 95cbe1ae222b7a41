# Hand-off views of the routed cluster, one view to an OpenROAD session

# With several corners loaded, a model written for the fast corner gets the
# slow delays, so make starts one session for each view (flow/common/handoff.mk).

foreach name {HANDOFF_VIEW HANDOFF_DIR HANDOFF_RESULTS HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 880 "handoff: $name is not set"
  }
}
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)
if {$view ni {lef slews model sdc}} {
  utl::error FLW 881 "handoff: unknown view $view"
}

proc written {file} {
  file rename -force $file.part $file
  utl::info FLW 883 "handoff: $file"
}

proc timing_session {mode} {
  if {![info exists ::env(HANDOFF_LIBERTY)] || [llength $::env(HANDOFF_LIBERTY)] == 0} {
    utl::error FLW 882 "handoff: HANDOFF_LIBERTY is not set"
  }
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
  }
  read_db $::env(HANDOFF_RESULTS)/6_final.odb
  read_spef $::env(HANDOFF_RESULTS)/6_final.spef
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
}

# abstract
# The die is a rectangle whose notch the flow fills with system obstructions on every layer, which
# cannot be removed, and write_abstract_lef blocks every occupied layer over the whole die. So each
# obstruction it draws over the die is redrawn as the L left beside the notch, and layers that hold
# nothing but the notch's obstructions (the one above M9) are left open. The chip's router then
# reaches the fabric ports from the notch and the M9 supply pins from above.
proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc notch_of {block} {
  set notch {}
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
      continue
    }
    set box [$obstruction getBBox]
    if {$notch eq ""} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $notch x_low y_low x_high y_high
      set notch [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
                   [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    }
  }
  return $notch
}

# the highest layer of the grid, the pins and the cells; signal routing stays below the grid's top
proc top_layer {block} {
  set boxes {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      lappend boxes {*}[$wire getWires]
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    lappend boxes {*}[$master getObstructions]
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
      }
    }
  }
  set top 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      set top [expr {max($top, [$layer getNumber])}]
    }
  }
  return $top
}

if {$view eq "lef"} {
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  write_abstract_lef -bloat_occupied_layers $out/eam_cluster.lef.part
  set notch [notch_of $block]
  if {$notch ne ""} {
    set die [$block getDieArea]
    lassign $notch x_low y_low x_high y_high
    if {$x_low != [$die xMin] || $y_low != [$die yMin]} {
      utl::error FLW 888 "handoff: the notch $notch is not at the die's southwest corner"
    }
    set top [top_layer $block]
    set tech [ord::get_db_tech]
    set whole [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    set east "RECT  [microns $x_high] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
    set north "RECT  [microns [$die xMin]] [microns $y_high] [microns $x_high] [microns [$die yMax]] ;"

    set file [open $out/eam_cluster.lef.part]
    set lines [split [read $file] \n]
    close $file
    set text {}
    set section ""
    set layer ""
    set redrawn 0
    set opened {}
    foreach line $lines {
      set words [string trim $line " ;"]
      if {$words eq "OBS"} {
        set section obstructions
      } elseif {$section eq "obstructions" && $words eq "END"} {
        set section ""
      } elseif {$section eq "obstructions" && [regexp {^LAYER (\S+)$} $words -> layer]} {
        set found [$tech findLayer $layer]
        if {$found eq "NULL"} {
          utl::error FLW 891 "handoff: the abstract names a layer $layer that the kit lacks"
        }
        if {[$found getNumber] > $top} {
          lappend opened $layer
        } else {
          lappend text $line
        }
        continue
      } elseif {$section eq "obstructions"
                && [regexp {^(\s*)RECT\s+(.*)$} [string trimright $line " ;"] -> indent corners]} {
        if {$layer in $opened} {
          continue
        }
        if {[lmap value $corners {format %.3f $value}] eq $whole} {
          lappend text "$indent$east" "$indent$north"
          incr redrawn
          continue
        }
      }
      lappend text $line
    }
    if {!$redrawn} {
      utl::error FLW 889 "handoff: the abstract has no obstruction over the whole die to redraw"
    }
    set file [open $out/eam_cluster.lef.part w]
    puts -nonewline $file [join $text \n]
    close $file
    set size "[microns $x_high] by [microns $y_high] um"
    utl::info FLW 890 "handoff: $redrawn obstructions drawn around the $size notch, layers left open: $opened"
  }
  written $out/eam_cluster.lef
}

# derates
# write_timing_model sets every derate aside, which left the model's input checks about 40 ps
# off the cluster's own timing (run cluster-34 at SS). So the derates the SDC sets are kept here,
# and the session's delays go out as SDF, come back scaled by them, and stand annotated while the
# model is written. Derates on a lib cell apply to that cell's arcs, the global ones to the rest.
set derates {}

proc record_derate {args} {
  set kinds {}
  set sides {}
  set cells {}
  set factor ""
  foreach word $args {
    switch -- $word {
      -early - -late { lappend sides [string range $word 1 end] }
      -cell_delay - -net_delay - -cell_check { lappend kinds [string range $word 1 end] }
      -clock - -data - -rise - -fall {
        utl::error FLW 884 "handoff: set_timing_derate $word is not carried into the model"
      }
      default {
        if {[string is double -strict $word]} {
          set factor $word
        } else {
          foreach object $word {
            if {[catch {sta::object_type $object} type] || $type ne "LibertyCell"} {
              utl::error FLW 885 "handoff: set_timing_derate on $object is not carried into the model"
            }
            lappend cells [get_name $object]
          }
        }
      }
    }
  }
  if {$factor eq ""} {
    utl::error FLW 886 "handoff: set_timing_derate $args gives no factor"
  }
  if {$kinds eq ""} {
    set kinds {cell_delay net_delay}
  }
  if {$sides eq ""} {
    set sides {early late}
  }
  if {$cells eq ""} {
    set cells *
  }
  foreach cell $cells {
    foreach kind $kinds {
      foreach side $sides {
        dict set ::derates $cell $kind $side $factor
      }
    }
  }
}

proc derate {cell kind side} {
  foreach key [list $cell *] {
    if {[dict exists $::derates $key $kind $side]} {
      return [dict get $::derates $key $kind $side]
    }
  }
  return 1.0
}

# Scale every (min::max) pair after the names of an SDF line. Names hold escaped brackets, so only
# the values are substituted.
proc scaled {line early late} {
  if {![regexp -indices {\((-?[0-9.]+::|\))} $line found]} {
    return $line
  }
  set start [lindex $found 0]
  set values [string range $line $start end]
  regsub -all {\((-?[0-9.]+)::(-?[0-9.]+)\)} $values \
    "(\[format %.4f \[expr {\\1 * $early}\]\]::\[format %.4f \[expr {\\2 * $late}\]\])" values
  return "[string range $line 0 [expr {$start - 1}]][subst -novariables -nobackslashes $values]"
}

proc derated_sdf {from to} {
  set input [open $from]
  set output [open $to w]
  set cell ""
  set checks 0
  set kept {}
  while {[gets $input line] >= 0} {
    set text [string trim $line]
    if {[regexp {^\(CELLTYPE "([^"]+)"\)} $text -> cell]} {
      puts $output $line
      continue
    }
    # Timing checks go back only where a check derate applies, as the rest would come back unchanged.
    if {[string match "(TIMINGCHECK*" $text]} {
      set checks 1
      set kept {}
      set setup [derate $cell cell_check late]
      set hold [derate $cell cell_check early]
      set keep [expr {$setup != 1.0 || $hold != 1.0}]
    }
    if {$checks} {
      if {$text eq ")"} {
        set checks 0
        if {$keep} {
          puts $output [join [concat $kept [list $line]] \n]
        }
      } elseif {[regexp {^\((SETUP|RECOVERY) } $text]} {
        lappend kept [scaled $line 1.0 $setup]
      } elseif {[regexp {^\((HOLD|REMOVAL) } $text]} {
        lappend kept [scaled $line $hold 1.0]
      } else {
        lappend kept $line
      }
      continue
    }
    if {[string match "(INTERCONNECT *" $text]} {
      set line [scaled $line [derate * net_delay early] [derate * net_delay late]]
    } elseif {[regexp {^\((IOPATH|COND) } $text]} {
      set line [scaled $line [derate $cell cell_delay early] [derate $cell cell_delay late]]
    }
    puts $output $line
  }
  close $input
  close $output
}

# A model is written from sign-off's shift-mode constraints. Its arcs do not depend on the clock
# period, and shift is the mode in which scan_en is free and no exception takes a port's paths
# away (function mode drops the compute scan inputs), so one model serves both modes.
set model_mode shift

# input slews
# The model's session cannot hold the port drivers (below), so this session records the slew each
# driver gives its port, and the model is written at those slews. At 0 ps the clock ports' edge
# alone put the model's output arcs up to 14 ps early (run cluster-34 at SS).
if {$view eq "slews"} {
  set scratch $::env(HANDOFF_SCRATCH)
  file mkdir $scratch
  timing_session $model_mode
  unset -nocomplain ::env(CLUSTER_SCAN_FREE)
  source $::env(HANDOFF_SDC)
  sta::worst_slack_cmd max
  set file [open $scratch/slews.tsv.part w]
  foreach port [all_inputs] {
    set pin [sta::get_port_pin_error port $port]
    puts $file "[get_full_name $port]\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
  }
  close $file
  written $scratch/slews.tsv
}

# timing model
# The SDC is read without its port drivers and loads, because write_timing_model would count the
# driving cell into every arc, and an annotated output delay would carry the load into the model's
# table twice.
if {$view eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set scratch $::env(HANDOFF_SCRATCH)
  timing_session $model_mode
  unset -nocomplain ::env(CLUSTER_SCAN_FREE)
  foreach command {set_driving_cell set_load set_timing_derate} {
    rename ::$command ::handoff_$command
  }
  proc ::set_driving_cell {args} {}
  proc ::set_load {args} {}
  proc ::set_timing_derate {args} {
    record_derate {*}$args
    ::handoff_set_timing_derate {*}$args
  }
  source $::env(HANDOFF_SDC)
  foreach command {set_driving_cell set_load set_timing_derate} {
    rename ::$command {}
    rename ::handoff_$command ::$command
  }
  dict for {cell kinds} $derates {
    utl::info FLW 887 "handoff: derates on $cell: $kinds"
  }
  set file [open $scratch/slews.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
  }
  close $file

  # write_timing_model keeps the source latency in every arc
  set_clock_latency -source 0 [all_clocks]
  write_sdf -no_timestamp -digits 4 $scratch/nominal.sdf
  derated_sdf $scratch/nominal.sdf $scratch/derated.sdf
  # Where all of a cell's arcs are conditional (the kit's clock gates, some AO cells), the
  # unconditional SDF entry finds no arc (STA-0191), and an arc only it would reach stays nominal.
  read_sdf $scratch/derated.sdf
  write_timing_model -library_name eam_cluster_$corner $out/eam_cluster_$corner.lib.part
  file delete $scratch/nominal.sdf $scratch/derated.sdf
  written $out/eam_cluster_$corner.lib
}

# constraints
# Sign-off reads the committed SDC without CLUSTER_SCAN_FREE, so scan_en is held by case analysis
# here as well. Make gives this session the libraries of one corner (HANDOFF_CORNER), at which the
# port budgets choose their reference register as sign-off's do at that corner.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  timing_session $mode
  unset -nocomplain ::env(CLUSTER_SCAN_FREE)
  source $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/eam_cluster_${mode}_$corner.sdc.part
  written $out/eam_cluster_${mode}_$corner.sdc
}
