# Pin map of the routed cluster (doc/pin_map.rst) and its check

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path]} {
    puts "FAIL: no $what '$path'"
    exit 1
  }
  return $path
}

set root [file dirname [file dirname [file normalize [info script]]]]
set step [setting PIN_MAP_STEP]
set work [setting PIN_MAP_WORK]

proc relative {path} {
  set prefix "$::root/"
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

proc number {value} {
  set text [format %.1f $value]
  regsub {\.0$} $text "" text
  return [expr {$text eq "-0" ? "0" : $text}]
}

# Simple rst table, each column as wide as its widest cell
proc rst_table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set border [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $border]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $border
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-${width}s" $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $border
  return [join $lines \n]
}

proc port_parts {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name ""]
}

# Timing session of one corner on the extracted layout
# Sign-off reads the SDC without CLUSTER_SCAN_FREE, so scan_en is held by case analysis here as well.
if {$step eq "timing"} {
  set corner [setting PIN_MAP_CORNER]
  if {![dict exists {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]} {
    puts "FAIL: unknown corner $corner"
    exit 1
  }
  foreach library [setting [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]] {
    read_liberty $library
  }
  # registers that the threshold swaps took to RVT, which the flow's libraries leave out
  read_liberty [setting PLATFORM_DIR]/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  read_db [need_file [setting PIN_MAP_DB] layout]
  read_spef [need_file [setting PIN_MAP_SPEF] parasitics]
  set ::env(SIGNOFF_MODE) func
  set ::env(CLUSTER_SCAN_FREE) 0
  set ::clock_tree_built 1
  source [need_file [setting PIN_MAP_SDC] constraints]
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    puts "FAIL: the session's time unit is not 1 ps, which the map's tables assume"
    exit 1
  }

  file mkdir $work/$corner
  write_sdc -no_timestamp $work/$corner/constraints.sdc
  set lines {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      puts "FAIL: $clock has no reference register at $corner; is the clock tree built?"
      exit 1
    }
    set pin [lindex $words end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $clock]
    lappend lines [join [list $clock [get_full_name $pin] $early $late $mean] \t]
    puts [format "pin_map: %s %s reference %s, early %.1f ps, late %.1f ps, register mean %.1f ps" \
      $corner $clock [get_full_name $pin] $early $late $mean]
  }
  set file [open $work/$corner/arrival.tsv w]
  puts $file [join $lines \n]
  close $file
  exit 0
}

# Abstract view, where there is no hand-off LEF
if {$step eq "lef"} {
  read_db [need_file [setting PIN_MAP_DB] layout]
  write_abstract_lef -bloat_occupied_layers [setting PIN_MAP_LEF]
  exit 0
}

# Constraints as one timing session wrote them: {port {key value}} and {clock reference_pin}
proc read_constraints {path} {
  set file [open [need_file $path "written constraints"]]
  set text [read $file]
  close $file
  set text [string map [list "\\\n" " "] $text]
  set ports {}
  set references {}
  set notes {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]

    # exceptions that start at ports and name no other point
    if {[regexp {^(set_false_path|set_max_delay|set_multicycle_path) } $line -> command]} {
      if {[regexp { -(to|through|rise_from|fall_from) } $line] || ![regexp { -from } $line]} {
        continue
      }
      set value [lindex [split $line] end]
      switch $command {
        set_false_path {
          set label [expr {[string match "* -hold *" $line] ? "no hold check" : "false path"}]
          if {[string match "* -setup *" $line]} {
            set label "no setup check"
          }
        }
        set_max_delay {
          set label "max delay [number $value]"
        }
        set_multicycle_path {
          set label "multicycle $value [expr {[string match "* -hold *" $line] ? "hold" : "setup"}]"
        }
      }
      foreach {whole port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
        dict lappend notes $port $label
      }
      continue
    }

    if {![regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis|create_clock) } $line -> command]} {
      continue
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      puts "FAIL: cannot read '$line' in $path"
      exit 1
    }
    switch $command {
      set_input_delay - set_output_delay {
        if {![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> value clock options]} {
          puts "FAIL: cannot read '$line' in $path"
          exit 1
        }
        set kind [expr {$command eq "set_input_delay" ? "in" : "out"}]
        set sides [lsearch -all -inline -regexp [split $options] {^-(min|max)$}]
        if {$sides eq ""} {
          set sides {-min -max}
        }
        foreach side $sides {
          dict set ports $port "$kind [string range $side 1 end]" [number $value]
        }
        dict set ports $port clock $clock
        if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $options -> pin]} {
          dict set references $clock $pin
        }
      }
      set_load {
        regexp {\-pin_load (\S+)} $line -> value
        dict set ports $port load [number $value]
      }
      set_driving_cell {
        regexp {\-lib_cell (\S+)} $line -> cell
        regexp {\-pin \{?([^\s\}]+)\}?} $line -> pin
        dict set ports $port driver $cell/$pin
      }
      set_case_analysis {
        regexp {^set_case_analysis (\S+)} $line -> value
        dict lappend notes $port "held at $value"
      }
      create_clock {
        regexp {\-name (\S+) \-period (\S+)} $line -> clock period
        dict lappend notes $port "source of $clock, [number $period] ps"
      }
    }
  }
  dict for {port texts} $notes {
    dict set ports $port note [join $texts ", "]
  }
  return [list $ports $references]
}

# Map
if {$step eq "write"} {
  set layout [need_file [setting PIN_MAP_DB] layout]
  set spef [setting PIN_MAP_SPEF]
  set sdc [setting PIN_MAP_SDC]
  read_db $layout
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set digits [string length [expr {$dbu - 1}]]

  # um of a doubled database value, exact for half units
  proc um2 {value} {
    global dbu digits
    set places [expr {$value % 2 ? $digits + 1 : $digits}]
    return [format "%.${places}f" [expr {$value / (2.0 * $dbu)}]]
  }
  proc um {value} {
    return [um2 [expr {2 * $value}]]
  }

  # outline, clockwise
  set points {}
  set outline [odb::Polygon_getPoints [$block getDieAreaPolygon]]
  for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set next_points [concat [lrange $points 1 end] [lrange $points 0 0]]
  set area 0
  foreach point $points next $next_points {
    set area [expr {$area + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
  }
  if {$area > 0} {
    set points [lreverse $points]
    set next_points [concat [lrange $points 1 end] [lrange $points 0 0]]
  }
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

  proc inside {x y} {
    global points next_points
    set crossings 0
    foreach point $points next $next_points {
      lassign $point x0 y0
      lassign $next x1 y1
      if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
        incr crossings
      }
    }
    return [expr {$crossings % 2}]
  }

  # Edges are named by the side they face. An edge inside the bounding box bounds the notch, and is
  # named by the notch's side it forms.
  set edges {}
  foreach point $points next $next_points {
    lassign $point x0 y0
    lassign $next x1 y1
    if {$y0 == $y1} {
      set side [expr {[inside [expr {($x0 + $x1) / 2.0}] [expr {$y0 + 0.5}]] ? "south" : "north"}]
      set outer [expr {$y0 == $die_y0 || $y0 == $die_y1}]
      set edge [dict create axis x fixed $y0 low [expr {min($x0, $x1)}] high [expr {max($x0, $x1)}]]
    } else {
      set side [expr {[inside [expr {$x0 + 0.5}] [expr {($y0 + $y1) / 2.0}]] ? "west" : "east"}]
      set outer [expr {$x0 == $die_x0 || $x0 == $die_x1}]
      set edge [dict create axis y fixed $x0 low [expr {min($y0, $y1)}] high [expr {max($y0, $y1)}]]
    }
    dict set edge name [expr {$outer ? $side : "notch [dict get {north south south north east west west east} $side]"}]
    lappend edges $edge
  }
  set first [lsearch -exact [lmap edge $edges {dict get $edge name}] north]
  if {$first < 0} {
    puts "FAIL: the outline has no outer north edge"
    exit 1
  }
  set edges [concat [lrange $edges $first end] [lrange $edges 0 [expr {$first - 1}]]]

  proc edge_of {x0 y0 x1 y1} {
    global edges
    foreach edge $edges {
      dict with edge {
        if {$axis eq "x" && $fixed in [list $y0 $y1] && $x0 >= $low && $x1 <= $high} {
          return $name
        }
        if {$axis eq "y" && $fixed in [list $x0 $x1] && $y0 >= $low && $y1 <= $high} {
          return $name
        }
      }
    }
    return ""
  }

  # pins
  set signal_pins {}
  set supply_boxes {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    set direction [string map {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} [$term getIoType]]
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$term getSigType] in {POWER GROUND}} {
          lappend supply_boxes [list $name $layer {*}$corners]
          continue
        }
        set edge [edge_of {*}$corners]
        if {$edge eq ""} {
          puts "FAIL: pin $name at ([um [$box xMin]], [um [$box yMin]]) is on no edge of the outline"
          exit 1
        }
        lassign [port_parts $name] base bit
        lappend signal_pins [dict create name $name base $base bit $bit direction $direction layer $layer \
          edge $edge corners $corners]
      }
    }
  }

  # Pin rows of one edge: consecutive bits of a bus that share layer, size, offset and pitch
  proc edge_rows {edge pins} {
    set axis [dict get $edge axis]
    set entries {}
    foreach pin $pins {
      lassign [dict get $pin corners] x0 y0 x1 y1
      if {$axis eq "x"} {
        lappend entries [dict merge $pin [dict create along [expr {$x0 + $x1}] across [expr {$y0 + $y1}] \
          width [expr {$x1 - $x0}] depth [expr {$y1 - $y0}]]]
      } else {
        lappend entries [dict merge $pin [dict create along [expr {$y0 + $y1}] across [expr {$x0 + $x1}] \
          width [expr {$y1 - $y0}] depth [expr {$x1 - $x0}]]]
      }
    }
    # west to east, north to south
    set entries [lsort -command {apply {{a b} {expr {[dict get $a along] - [dict get $b along]}}}} $entries]
    if {$axis eq "y"} {
      set entries [lreverse $entries]
    }

    # Rows: the fewest that give every pin, then the fewest of two pins. A row holds consecutive bits of
    # one bus at one pitch, with the same layer, size and offset.
    set count [llength $entries]
    set best(-1) {0 0 -1}
    for {set last 0} {$last < $count} {incr last} {
      set end [lindex $entries $last]
      set best($last) {}
      for {set first $last} {$first >= 0} {incr first -1} {
        if {$first < $last} {
          set entry [lindex $entries $first]
          set after [lindex $entries [expr {$first + 1}]]
          set same [expr {[dict get $entry bit] ne "" && [dict get $end bit] ne ""}]
          foreach key {base direction layer width depth across} {
            if {[dict get $entry $key] ne [dict get $end $key]} {
              set same 0
            }
          }
          if {!$same} {
            break
          }
          set bit_step [expr {[dict get $after bit] - [dict get $entry bit]}]
          set along_step [expr {[dict get $after along] - [dict get $entry along]}]
          if {$first == $last - 1} {
            set row_bit_step $bit_step
            set row_along_step $along_step
          }
          if {abs($bit_step) != 1 || $bit_step != $row_bit_step || $along_step != $row_along_step} {
            break
          }
        }
        lassign $best([expr {$first - 1}]) rows pairs
        set cost [list [expr {$rows + 1}] [expr {$pairs + ($last - $first == 1)}] $first]
        lassign $best($last) best_rows best_pairs
        if {$best($last) eq {} || [lindex $cost 0] < $best_rows \
          || ([lindex $cost 0] == $best_rows && [lindex $cost 1] < $best_pairs)} {
          set best($last) $cost
        }
      }
    }
    set groups {}
    for {set last [expr {$count - 1}]} {$last >= 0} {set last [expr {$first - 1}]} {
      set first [lindex $best($last) 2]
      set head [lindex $entries $first]
      set tail [lindex $entries $last]
      set groups [linsert $groups 0 [dict merge $head [dict create count [expr {$last - $first + 1}] \
        last_bit [dict get $tail bit] first_along [dict get $head along] last_along [dict get $tail along] \
        pitch [expr {[dict get $tail along] - [dict get $head along]}]]]]
    }

    set rows {}
    foreach group $groups {
      dict with group {
        if {$bit eq ""} {
          set bits -
        } elseif {$count == 1} {
          set bits $bit
        } else {
          set bits "$bit..$last_bit"
        }
        set spacing -
        if {$count > 1} {
          set spacing [um2 [expr {abs($pitch) / ($count - 1)}]]
        }
        lappend rows [list $base $bits $direction $layer [um2 $first_along] [um2 $last_along] [um2 $across] \
          $spacing [um $width] [um $depth]]
      }
    }
    return $rows
  }

  # supply straps of one net: {runs layer width from to centre}
  set supply_rows {}
  foreach net [lsort -unique [lmap box $supply_boxes {lindex $box 0}]] {
    set straps {}
    foreach box $supply_boxes {
      lassign $box name layer x0 y0 x1 y1
      if {$name ne $net} {
        continue
      }
      if {$y1 - $y0 >= $x1 - $x0} {
        lappend straps [list N-S $layer [expr {$x1 - $x0}] $y0 $y1 [expr {$x0 + $x1}]]
      } else {
        lappend straps [list E-W $layer [expr {$y1 - $y0}] $x0 $x1 [expr {$y0 + $y1}]]
      }
    }
    set straps [lsort -integer -index 5 $straps]
    set group {}
    foreach strap [concat $straps [list {}]] {
      if {$group ne {} && $strap ne {}} {
        lassign $group kind count pitch last
        set step [expr {[lindex $strap 5] - [lindex $last 5]}]
        if {[lrange $strap 0 4] eq [lrange $last 0 4] && ($count == 1 || $step == $pitch)} {
          set group [list $kind [expr {$count + 1}] $step $strap [lindex $group 4]]
          continue
        }
      }
      if {$group ne {}} {
        lassign $group kind count pitch last first
        lassign $first runs layer width from to centre
        set spacing -
        if {$count > 1} {
          set spacing [um2 $pitch]
        }
        lappend supply_rows [list $net $layer $runs $count [um2 $centre] [um2 [lindex $last 5]] \
          $spacing [um $from] [um $to] [um $width]]
      }
      if {$strap ne {}} {
        set group [list [lrange $strap 0 4] 1 0 $strap $strap]
      }
    }
  }

  # keep-outs: {corners {placement text} {layers}}
  set placement_keep_outs {}
  set layer_keep_outs {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
    if {[$blockage getInstance] ne "NULL"} {
      append kind " around [[$blockage getInstance] getName]"
    }
    dict lappend placement_keep_outs $corners $kind
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend layer_keep_outs $corners [[$box getTechLayer] getName]
  }

  proc layer_text {names} {
    global tech
    if {[llength [$tech getLayers]] == [llength $names]} {
      return "every layer"
    }
    set parts {}
    foreach type {ROUTING CUT} word {routing cut} {
      set all [lmap layer [$tech getLayers] {expr {[$layer getType] eq $type ? [$layer getName] : [continue]}}]
      set present [lmap name $all {expr {$name in $names ? $name : [continue]}}]
      if {[llength $present] == [llength $all]} {
        lappend parts "every $word layer"
      } elseif {[llength $present]} {
        lappend parts [join $present " "]
      }
    }
    set others {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ni {ROUTING CUT} && [$layer getName] in $names} {
        lappend others [$layer getName]
      }
    }
    if {[llength $others]} {
      lappend parts [join $others " "]
    }
    return [join $parts ", "]
  }

  proc distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
  }

  set keep_out_rows {}
  set all_corners [lsort -unique [concat [dict keys $placement_keep_outs] [dict keys $layer_keep_outs]]]
  foreach corners [lsort -integer -index 0 [lsort -integer -index 1 $all_corners]] {
    set what {}
    if {[dict exists $placement_keep_outs $corners]} {
      foreach kind [lsort -unique [dict get $placement_keep_outs $corners]] {
        lappend what "placement, $kind"
      }
    }
    if {[dict exists $layer_keep_outs $corners]} {
      lappend what "obstruction on [layer_text [lsort -unique [dict get $layer_keep_outs $corners]]]"
    }
    set nearest ""
    set near 0
    foreach pin $signal_pins {
      set gap [distance $corners [dict get $pin corners]]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest [dict get $pin name]
        set nearest_gap $gap
      }
      if {$gap <= 10 * $dbu} {
        incr near
      }
    }
    lassign $corners x0 y0 x1 y1
    lappend keep_out_rows [list "([um $x0], [um $y0])" "([um $x1], [um $y1])" [join $what "; "] \
      [format "%s at %s" $nearest [um [expr {round($nearest_gap)}]]] $near]
  }

  # budgets and arrivals of both corners
  set timing {}
  foreach corner {SS FF} {
    lassign [read_constraints $work/$corner/constraints.sdc] ports references
    dict set timing $corner ports $ports
    dict set timing $corner references $references
    set file [open [need_file $work/$corner/arrival.tsv "clock arrivals of $corner"]]
    foreach line [split [string trim [read $file]] \n] {
      lassign [split $line \t] clock pin early late mean
      if {![dict exists $references $clock] || [dict get $references $clock] ne $pin} {
        puts "FAIL: the $corner constraints count $clock budgets from another register than $pin"
        exit 1
      }
      dict set timing $corner arrivals $clock [list $pin $early $late $mean]
    }
    close $file
  }
  if {[dict get $timing SS ports] ne [dict get $timing FF ports]} {
    puts "FAIL: the port budgets differ between SS and FF"
    exit 1
  }

  set budget_rows {}
  set ports [dict get $timing SS ports]
  set names [lsort -unique [lmap pin $signal_pins {dict get $pin name}]]
  set keys {clock {in max} {in min} {out max} {out min} driver load note}
  set ordered [lsort -command {apply {{a b} {
    lassign [port_parts $a] base_a bit_a
    lassign [port_parts $b] base_b bit_b
    set order [string compare $base_a $base_b]
    if {$order == 0 && $bit_a ne "" && $bit_b ne ""} {
      set order [expr {$bit_a - $bit_b}]
    }
    return $order
  }}} $names]
  set group {}
  foreach name [concat $ordered [list {}]] {
    if {$name ne ""} {
      lassign [port_parts $name] base bit
      set values {}
      foreach key $keys {
        lappend values [expr {[dict exists $ports $name $key] ? [dict get $ports $name $key] : "-"}]
      }
      if {$group ne {}} {
        lassign $group group_base first last group_values
        if {$base eq $group_base && $bit ne "" && $bit == $last + 1 && $values eq $group_values} {
          lset group 2 $bit
          continue
        }
      }
    }
    if {$group ne {}} {
      lassign $group group_base first last group_values
      set bits [expr {$first eq "" ? "-" : ($first == $last ? $first : "$first..$last")}]
      lappend budget_rows [concat [list $group_base $bits] $group_values]
    }
    if {$name ne ""} {
      set group [list $base $bit $bit $values]
    }
  }

  set arrival_rows {}
  foreach corner {SS FF} {
    dict for {clock values} [dict get $timing $corner arrivals] {
      lassign $values pin early late mean
      lappend arrival_rows [list $corner $clock "``$pin``" [format %.1f $early] [format %.1f $late] \
        [format %.1f [expr {($early + $late) / 2}]] [format %.1f $mean]]
    }
  }

  # text
  set out {}
  lappend out "Generated by scripts/pin_map.tcl (make pin-map) from the routed layout, do not edit."
  lappend out ""
  lappend out "eam_cluster pin map"
  lappend out "==================="
  lappend out ""
  lappend out "The map is read from the routed layout and the constraints:"
  lappend out ""
  lappend out "* layout ``[relative $layout]``"
  lappend out "* parasitics ``[relative $spef]``"
  lappend out "* constraints ``[relative $sdc]``, func mode"
  lappend out ""
  lappend out "Coordinates are in um from the die's lower left corner and give the centre of each pin shape."
  lappend out ""

  lappend out "Outline" "-------" ""
  set corner_rows {}
  set index 1
  foreach point $points {
    lappend corner_rows [list $index [um [lindex $point 0]] [um [lindex $point 1]]]
    incr index
  }
  set notch {}
  foreach point $points {
    lassign $point x y
    if {$x ni [list $die_x0 $die_x1] && $y ni [list $die_y0 $die_y1]} {
      lappend notch $point
    }
  }
  lappend out "The die's bounding box is [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um."
  lappend out "Its outline has [llength $points] corners, listed clockwise."
  if {[llength $notch] == 1} {
    lassign [lindex $notch 0] x y
    foreach corner_x [list $die_x0 $die_x1] {
      foreach corner_y [list $die_y0 $die_y1] {
        if {![inside [expr {($corner_x + $x) / 2.0}] [expr {($corner_y + $y) / 2.0}]]} {
          set notch_x [expr {abs($x - $corner_x)}]
          set notch_y [expr {abs($y - $corner_y)}]
          set notch_corner "[expr {$corner_y == $die_y0 ? "south" : "north"}][expr {$corner_x == $die_x0 ? "west" : "east"}]"
        }
      }
    }
    lappend out "The notch is the [um $notch_x] x [um $notch_y] um corner at the $notch_corner, and its inner"
    lappend out "corner is at ([um $x], [um $y])."
  }
  lappend out "" [rst_table {corner {x (um)} {y (um)}} $corner_rows] ""

  lappend out "Signal pins" "-----------" ""
  lappend out "Edges follow each other clockwise from the north edge. Pins of a horizontal edge are listed"
  lappend out "west to east and those of a vertical edge north to south. A row with a range of bits stands for"
  lappend out "consecutive pins that share layer, size and offset, the first bit at the first coordinate and"
  lappend out "each next bit one pitch further toward the last. Width is the pin's size along the edge and"
  lappend out "depth its size into the die."
  lappend out ""
  foreach edge $edges {
    set pins [lmap pin $signal_pins {expr {[dict get $pin edge] eq [dict get $edge name] ? $pin : [continue]}}]
    if {![llength $pins]} {
      continue
    }
    set title "[string toupper [string index [dict get $edge name] 0]][string range [dict get $edge name] 1 end] edge"
    lappend out $title [string repeat ~ [string length $title]] ""
    set rows [edge_rows $edge $pins]
    set layers [lsort -unique [lmap pin $pins {dict get $pin layer}]]
    set axis [dict get $edge axis]
    set across [expr {$axis eq "x" ? "y" : "x"}]
    set centres [lsort -real [concat [lmap row $rows {lindex $row 4}] [lmap row $rows {lindex $row 5}]]]
    lappend out "[llength $pins] pins on [join $layers " and "], from $axis = [lindex $centres 0] to\
      [lindex $centres end] um, in [llength $rows] rows."
    lappend out ""
    lappend out [rst_table [list port bits dir layer "$axis first" "$axis last" $across pitch width depth] $rows] ""
  }

  lappend out "Supply pins" "-----------" ""
  lappend out "Each row is a set of straps at one pitch. First and last give the centre across the strap, from"
  lappend out "and to its extent along it (y for straps that run north to south)."
  lappend out ""
  lappend out [rst_table {net layer runs count first last pitch from to width} $supply_rows] ""

  lappend out "Keep-outs" "---------" ""
  lappend out "Placement blockages and routing obstructions of the layout, with the nearest signal pin and"
  lappend out "the number of signal pins within 10 um. Distances are in um."
  lappend out ""
  lappend out [rst_table {{lower left} {upper right} {kind} {nearest pin} {pins near}} $keep_out_rows] ""

  lappend out "Port budgets" "------------" ""
  lappend out "Delays are in ps and loads in fF, as the constraints set them in func mode. Every delay counts"
  lappend out "from the clock arrival at its clock's reference register (below), a ``-max`` delay from the late"
  lappend out "arrival and a ``-min`` delay from the early one."
  lappend out ""
  lappend out [rst_table {port bits clock {in max} {in min} {out max} {out min} driver load note} $budget_rows] ""

  lappend out "Clock arrival" "-------------" ""
  lappend out "Each corner is one OpenSTA session on the layout and its parasitics, in which the constraints choose"
  lappend out "the register whose clock arrival is nearest the mean of all registers (``at_mean_arrival``)."
  lappend out "Early and late are the rising edge's arrival at that register's clock pin, in ps with derates."
  lappend out ""
  lappend out [rst_table {corner clock {reference clock pin} early late midpoint {register mean}} $arrival_rows]

  set file [open [setting PIN_MAP_OUT] w]
  puts $file [join $out \n]
  close $file
  puts "pin_map: [llength $signal_pins] signal pins and [llength $supply_boxes] supply pins in [setting PIN_MAP_OUT]"
  exit 0
}

# Check
# Each item prints "check ITEM COUNT STATUS DETAIL" and fails when its count is not zero. An item whose
# input is missing or unreadable fails as not measured.
if {$step eq "check"} {
  set failed 0
  proc record {item count detail} {
    global failed
    set status [expr {$count == 0 ? "PASS" : "FAIL"}]
    puts [format "check %-14s %5d  %-4s  %s" $item $count $status $detail]
    if {$count != 0} {
      set failed 1
    }
  }
  proc unmeasured {item reason} {
    record $item 1 "not measured: $reason"
  }
  proc listed {names} {
    set shown [lrange [lsort -dictionary $names] 0 4]
    if {[llength $names] > 5} {
      lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
  }
  proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
  }

  # Compares {name direction} dicts; returns the count and the detail.
  proc compare {map other what} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $other {
      if {![dict exists $map $name]} {
        lappend missing $name
      } elseif {[dict get $map $name] ne $direction} {
        lappend turned $name
      }
    }
    dict for {name direction} $map {
      if {![dict exists $other $name]} {
        lappend extra $name
      }
    }
    set parts {}
    set texts [list "missing from the map" "not in the $what" "with another direction"]
    foreach names [list $missing $extra $turned] text $texts {
      if {[llength $names]} {
        lappend parts "[llength $names] $text ([listed $names])"
      }
    }
    set count [expr {[llength $missing] + [llength $extra] + [llength $turned]}]
    if {!$count} {
      set parts [list "[dict size $map] pins, the same names and directions as the $what"]
    }
    return [list $count [join $parts "; "]]
  }

  # map: simple tables whose header names them as pin or supply tables
  set map_file [setting PIN_MAP_FILE]
  set signals {}
  set supplies {}
  set map_read 0
  if {![file isfile $map_file]} {
    unmeasured parsed "no map '$map_file'"
  } else {
    set map_read 1
    set problems {}
    set state outside
    set number 0
    set pin_rows 0
    set supply_rows 0
    foreach line [read_lines $map_file] {
      incr number
      set border [regexp {^=+( +=+)+$} $line]
      switch $state {
        outside {
          if {$border} {
            set spans {}
            set start 0
            foreach {whole} [regexp -all -inline -indices {=+} $line] {
              lappend spans $whole
            }
            set header {}
            set state header
          }
        }
        header {
          if {$border} {
            set titles [lmap span $spans {string trim [string range $header {*}$span]}]
            set kind other
            if {[lrange $titles 0 3] eq {port bits dir layer} && [lrange $titles 6 end] in {{y pitch width depth} {x pitch width depth}}} {
              set kind pins
            } elseif {$titles eq {net layer runs count first last pitch from to width}} {
              set kind supply
            }
            set state rows
          } else {
            set header [format "%-*s" [lindex $spans end 1] $line]
          }
        }
        rows {
          if {$border} {
            set state outside
            continue
          }
          if {$kind eq "other" || [string trim $line] eq ""} {
            continue
          }
          set cells [regexp -all -inline {\S+} $line]
          if {[llength $cells] != [llength $spans]} {
            lappend problems "line $number has [llength $cells] cells, the table [llength $spans] columns"
            continue
          }
          if {$kind eq "pins"} {
            lassign $cells port bits direction layer first last across pitch width depth
            set good [expr {$direction in {in out inout} && [string is double -strict $first] \
              && [string is double -strict $last] && [string is double -strict $across]}]
            if {$bits eq "-" || [string is digit -strict $bits]} {
              set range [list $bits $bits]
            } elseif {![regexp {^(\d+)\.\.(\d+)$} $bits -> low high] || $low == $high} {
              set good 0
              set range {0 0}
            } else {
              set range [list $low $high]
            }
            lassign $range from to
            set count [expr {$bits eq "-" ? 1 : abs($to - $from) + 1}]
            if {$good && $count == 1} {
              set good [expr {$pitch eq "-" && $first == $last}]
            } elseif {$good} {
              set good [expr {[string is double -strict $pitch] && $pitch > 0 \
                && abs(abs($last - $first) - ($count - 1) * $pitch) < 1e-6}]
            }
            if {!$good} {
              lappend problems "line $number: '[string trim $line]' does not give its pins exactly"
              continue
            }
            incr pin_rows
            if {$bits eq "-"} {
              set names [list $port]
            } else {
              set step [expr {$to >= $from ? 1 : -1}]
              set names {}
              for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                lappend names "$port\[$bit\]"
              }
            }
            foreach name $names {
              if {[dict exists $signals $name]} {
                lappend problems "line $number: $name appears twice"
              }
              dict set signals $name $direction
            }
          } else {
            lassign $cells net layer runs count first last pitch from to width
            set good [expr {[string is digit -strict $count] && $count > 0 && [string is double -strict $first] \
              && [string is double -strict $last]}]
            if {$good && $count == 1} {
              set good [expr {$pitch eq "-" && $first == $last}]
            } elseif {$good} {
              set good [expr {[string is double -strict $pitch] && abs(abs($last - $first) - ($count - 1) * $pitch) < 1e-6}]
            }
            if {!$good} {
              lappend problems "line $number: '[string trim $line]' does not give its straps exactly"
              continue
            }
            incr supply_rows
            dict incr supplies $net $count
          }
        }
      }
    }
    if {$state ne "outside"} {
      lappend problems "the last table has no closing border"
    }
    if {!$pin_rows} {
      lappend problems "no pin table"
    }
    if {!$supply_rows} {
      lappend problems "no supply table"
    }
    if {[llength $problems]} {
      record parsed [llength $problems] [join [lrange $problems 0 4] "; "]
    } else {
      record parsed 0 "$pin_rows pin rows give [dict size $signals] signal pins, $supply_rows supply rows [dict size $supplies] nets"
    }
  }

  # LEF
  set lef_file [setting PIN_MAP_LEF]
  if {!$map_read} {
    unmeasured lef_pins "no map"
  } elseif {![file isfile $lef_file]} {
    unmeasured lef_pins "no LEF '$lef_file'"
  } else {
    set lef {}
    set lef_supplies {}
    set pin ""
    foreach line [read_lines $lef_file] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        PIN {
          set pin [lindex $words 1]
          set direction ""
          set use SIGNAL
          set shapes 0
        }
        DIRECTION {
          set direction [string map {INPUT in OUTPUT out INOUT inout} [lindex $words 1]]
        }
        USE {
          set use [lindex $words 1]
        }
        RECT - POLYGON {
          incr shapes
        }
        END {
          if {$pin ne "" && [lindex $words 1] eq $pin} {
            if {$use in {POWER GROUND}} {
              dict set lef_supplies $pin $shapes
            } else {
              dict set lef $pin $direction
            }
            set pin ""
          }
        }
      }
    }
    if {![dict size $lef]} {
      unmeasured lef_pins "no signal pin in '$lef_file'"
    } else {
      lassign [compare $signals $lef LEF] count detail
      set turned {}
      dict for {net shapes} $lef_supplies {
        if {![dict exists $supplies $net] || [dict get $supplies $net] != $shapes} {
          lappend turned $net
        }
      }
      dict for {net shapes} $supplies {
        if {![dict exists $lef_supplies $net]} {
          lappend turned $net
        }
      }
      if {[llength $turned]} {
        incr count [llength $turned]
        append detail "; supply nets with other shapes: [listed $turned]"
      } else {
        append detail "; supplies [join [lmap {net shapes} $lef_supplies {string cat "$net $shapes"}] ", "] shapes"
      }
      record lef_pins $count $detail
    }
  }

  # netlist ports
  set netlist_file [setting PIN_MAP_NETLIST]
  if {!$map_read} {
    unmeasured netlist_ports "no map"
  } elseif {![file isfile $netlist_file]} {
    unmeasured netlist_ports "no netlist '$netlist_file'"
  } else {
    set netlist {}
    set module ""
    foreach line [read_lines $netlist_file] {
      if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
        set module [string trimright $name "("]
        continue
      }
      if {$module ne "eam_cluster"} {
        continue
      }
      if {[regexp {^\s*endmodule} $line]} {
        break
      }
      if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction high low names]} {
        continue
      }
      set direction [string map {input in output out} $direction]
      foreach name [split [string map {" " ""} $names] ,] {
        if {$high eq ""} {
          dict set netlist $name $direction
          continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set netlist "$name\[$bit\]" $direction
        }
      }
    }
    if {![dict size $netlist]} {
      unmeasured netlist_ports "no port of eam_cluster in '$netlist_file'"
    } else {
      record netlist_ports {*}[compare $signals $netlist netlist]
    }
  }

  # regenerated map
  set fresh_file [setting PIN_MAP_REGENERATED]
  if {!$map_read} {
    unmeasured regenerated "no map"
  } elseif {![file isfile $fresh_file]} {
    unmeasured regenerated "no regenerated map '$fresh_file'"
  } else {
    set committed [read_lines $map_file]
    set fresh [read_lines $fresh_file]
    set differing {}
    for {set index 0} {$index < max([llength $committed], [llength $fresh])} {incr index} {
      if {[lindex $committed $index] ne [lindex $fresh $index] || $index >= [llength $committed] || $index >= [llength $fresh]} {
        lappend differing [expr {$index + 1}]
      }
    }
    if {[llength $differing]} {
      record regenerated [llength $differing] "lines [listed $differing] differ from $fresh_file"
    } else {
      record regenerated 0 "the same bytes as $fresh_file"
    }
  }

  puts [expr {$failed ? "PIN MAP FAIL" : "PIN MAP PASS"}]
  exit $failed
}

puts "FAIL: unknown step $step"
exit 1
