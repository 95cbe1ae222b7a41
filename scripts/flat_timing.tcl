# Flat timing of eam_cluster with the routed tiles in place

set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]
set failures {}
set report {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  lappend ::report $text
  puts $text
}

proc fail {item text} {
  lappend ::failures $item
  say "FAIL $item: $text"
}

proc finish {} {
  if {[llength $::failures]} {
    say "flat_timing: FAIL, [llength $::failures] items"
  } else {
    say "flat_timing: PASS"
  }
  set file [open $::out/report.txt w]
  puts $file [join $::report \n]
  close $file
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc stop {item text} {
  fail $item $text
  finish
}

proc elapsed {step} {
  puts "time $step [expr {[clock seconds] - $::started}] s"
}

# Run a command and keep what it prints, so warnings can be counted.
proc captured {log script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  set file [open $::out/$log a]
  puts -nonewline $file $text
  close $file
  if {$failed} {
    error $error
  }
  return $text
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc ps {value} {
  return [format %.1f $value]
}

proc some {names} {
  set text [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append text ", ..."
  }
  return $text
}

proc tile_of {name} {
  if {[regexp {^(g_row\[[0-3]\]\.g_col\[[0-9]+\]\.u_tile)/} $name -> tile]} {
    return $tile
  }
  return ""
}

proc is_tile_pin {name} {
  return [regexp {^g_row\[[0-3]\]\.g_col\[[0-9]+\]\.u_tile/[^/]+$} $name]
}

proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

# Settings
set corner [setting FLAT_CORNER SS]
set mode [setting SIGNOFF_MODE func]
set cluster_run [setting FLAT_CLUSTER_RUN $root/build/signoff/cluster-full]
set tile_run [setting FLAT_TILE_RUN $root/build/signoff/tile-full]
set cluster_netlist [setting FLAT_CLUSTER_NETLIST $cluster_run/layout/final.v]
set cluster_spef [setting FLAT_CLUSTER_SPEF $cluster_run/parasitics/$corner.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $tile_run/layout/final.v]
set tile_spef [setting FLAT_TILE_SPEF $tile_run/parasitics/$corner.spef]
set sdc [setting FLAT_SDC $root/constraints/cluster.sdc]
set platform [setting FLAT_PLATFORM [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set out [setting FLAT_OUT $root/build/flat_timing/${corner}_$mode]
set edit [setting FLAT_TIMING_EDIT ""]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]

file mkdir $out
foreach log {liberty.log link.log spef.log sdc.log} {
  file delete $out/$log
}
file delete $out/report.txt $out/arrivals.tsv $out/unclocked.txt $out/paths.csv

say "flat timing of eam_cluster, corner $corner, mode $mode"
if {$corner ni {SS FF}} {
  stop inputs "corner $corner, expected SS or FF"
}
if {$mode ni {func shift}} {
  stop inputs "mode $mode, expected func or shift"
}

# Liberty of the corner
set lib_dir $platform/lib/NLDM
set liberty {}
foreach vt {LVT SLVT RVT} {
  foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    lappend liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date$suffix
  }
}
lappend liberty $lib_dir/fakeram_256x128.lib

# Inputs
set missing 0
foreach {label file} [list "cluster netlist" $cluster_netlist "cluster SPEF" $cluster_spef \
                          "tile netlist" $tile_netlist "tile SPEF" $tile_spef SDC $sdc] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail inputs "$label $file is missing or empty"
    incr missing
  } else {
    say [format "  %-16s %s" $label $file]
  }
}
foreach file $liberty {
  if {![file isfile $file] || ![file readable $file]} {
    fail inputs "Liberty $file is missing"
    incr missing
  }
}
if {$edit ne "" && ![file isfile $edit]} {
  fail inputs "edit $edit is missing"
  incr missing
}
if {$missing} {
  finish
}
# The SDC is the input most often edited between runs, so its hash is kept with the results.
if {[catch {exec sha256sum $sdc} digest]} {
  stop inputs "sha256sum $sdc failed: $digest"
}
say [format "  %-16s %s" "SDC sha256" [lindex $digest 0]]
say [format "  %-16s %d files from %s" Liberty [llength $liberty] $lib_dir]
if {[file exists [file dirname $cluster_spef]/estimated.txt]} {
  say "  The cluster SPEF is a placement estimate, for development only."
}

proc spef_design {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set design ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $channel
  return $design
}

foreach {file expected} [list $cluster_spef eam_cluster $tile_spef eam_tile] {
  set design [spef_design $file]
  if {$design ne $expected} {
    fail inputs "$file describes '$design', expected $expected"
  }
}
if {[llength $failures]} {
  finish
}

# Netlists
if {[catch {
  captured liberty.log {
    foreach file $liberty {
      read_liberty $file
    }
  }
} error]} {
  stop liberty "reading Liberty stopped: $error"
}
elapsed liberty

if {[catch {
  captured link.log {
    read_verilog $tile_netlist
    read_verilog $cluster_netlist
    link_design eam_cluster
  }
} error]} {
  stop link "linking eam_cluster stopped: $error"
}
elapsed link

# Tile instances
set tiles {}
foreach inst [get_cells -quiet -filter "ref_name == eam_tile" *] {
  set name [get_full_name $inst]
  if {![regexp {^g_row\[([0-3])\]\.g_col\[([0-9]+)\]\.u_tile$} $name -> row column]} {
    fail link "tile instance $name is outside the g_row/g_col array"
    continue
  }
  if {![get_property $inst is_hierarchical]} {
    fail link "$name did not link to the tile netlist"
    continue
  }
  dict set tiles $row $column $inst
}
set columns [expr {[dict exists $tiles 0] ? [dict size [dict get $tiles 0]] : 0}]
if {$columns == 0} {
  stop link "no tile instance linked to the tile netlist"
}
foreach row {0 1 2 3} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $tiles $row $column]} {
      fail link "tile ($row,$column) is missing"
    }
  }
  if {[dict exists $tiles $row] && [dict size [dict get $tiles $row]] != $columns} {
    fail link "row $row has [dict size [dict get $tiles $row]] tiles, row 0 has $columns"
  }
}

# Cells without a timing model
# Taps, fillers and decaps have no Liberty view and no signal pins.
set leaves 0
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $cell]} {
      dict incr black_boxes $cell
    }
  }
}
$iterator finish
dict for {cell count} $black_boxes {
  fail link "$count instances of $cell have no timing model"
}
say "  [expr {4 * $columns}] tiles in 4 rows of $columns, $leaves leaf instances"
if {[llength $failures]} {
  finish
}

# Parasitics
# The cluster's SPEF goes first. Each tile's SPEF then joins its port nets onto the cluster nets
# read before, and reading the cluster's SPEF again would drop the tile parts of those nets. A tile's
# coupling is kept as coupling: read as ground capacitance it went missing on the port nodes (10.5 fF
# on rec_out_data[34]), which read a hop's hold 38.7 ps short on run cluster-34.
if {[catch {
  set text [captured spef.log {
    read_spef $cluster_spef
    dict for {row members} $tiles {
      dict for {column inst} $members {
        read_spef -keep_capacitive_coupling -path [get_full_name $inst] $tile_spef
      }
    }
  }]
} error]} {
  stop spef "reading SPEF stopped: $error"
}
set problems [warnings $text]
if {[llength $problems]} {
  fail spef "[llength $problems] warnings while reading, first: [lindex $problems 0]"
}
elapsed spef

proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    return -1
  }
  set iterator [$pin connected_pin_iterator]
  set count 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ![$other is_hierarchical]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# Drivers without parasitics
# Clock-tree dummy loads and unused ports drive nothing, so only drivers with loads count.
set text [captured spef.log {report_parasitic_annotation -report_unannotated}]
set section ""
set listed {unannotated 0 partial 0}
set found {unannotated -1 partial -1}
set bare {}
set beyond 0
set unparsed 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $section
    if {[llength $bare] > $unannotated_limit} {
      incr beyond
      continue
    }
    set loads [loaded $name]
    if {$loads < 0} {
      fail annotation "driver $name in the annotation report is not in the design"
    } elseif {$section eq "partial" || $loads > 0} {
      lappend bare $name
    }
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    incr unparsed
    if {$unparsed == 1} {
      fail annotation "unparsed line in the annotation report: $line"
    }
  }
}
if {$found ne $listed} {
  fail annotation "the annotation report lists $listed drivers but counts $found"
}
if {$beyond} {
  say "  more than [llength $bare] loaded drivers without full parasitics, $beyond more drivers not looked at (limit $unannotated_limit)"
} else {
  say "  [llength $bare] loaded drivers without full parasitics (limit $unannotated_limit)"
}
foreach name [lrange $bare 0 19] {
  say "    $name"
}
if {[llength $bare] > $unannotated_limit} {
  fail annotation "more than $unannotated_limit loaded drivers lack parasitics"
}
if {[llength $failures]} {
  finish
}

# Constraints
# Sign-off reads the SDC without CLUSTER_SCAN_FREE, so scan_en is held by case analysis here too.
unset -nocomplain ::env(CLUSTER_SCAN_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Port budgets
# In sign-off the tiles and SRAMs are Liberty macros, which at_mean_arrival leaves out of its mean, so
# the budgets count from the spine's own flops. Here the tiles' flops and the SRAM clock pins are plain
# registers. Each time the SDC sources the sign-off helper, its register list is narrowed to what the
# hierarchical view sees, so that both count from the same reference pin.
set sdc_helper [file normalize /opt/signoff/sdc.tcl]
set narrowed 0

proc spine_latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies [concat $skip fakeram_256x128]] {
    dict for {pin corners} $pins {
      if {[tile_of [get_full_name $pin]] eq ""} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

proc narrow_helper {command code result operation} {
  if {[file normalize [lindex $command end]] ne $::sdc_helper} {
    return
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    return [::spine_latencies $skip]
  }
  incr ::narrowed
}

trace add execution source leave narrow_helper
set sdc_failed [catch {captured sdc.log {source $sdc}} error]
trace remove execution source leave narrow_helper
if {$sdc_failed} {
  stop sdc "reading $sdc stopped: $error"
}
if {!$narrowed} {
  stop reference "$sdc never sourced $sdc_helper, so the port budgets have no reference to count from"
}

# The mean and the register picked as reference, as at_mean_arrival left them
set references {}
foreach clock {clk ring_clk} {
  if {[catch {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
      error "no single mean arrival"
    }
    set mean [sta::time_sta_ui [lindex $means 1]]
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "[llength $chosen] reference pins chosen"
    }
    set label [string range [lindex $chosen 0] [string length $clock,] end]
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
    if {[tile_of $label] ne "" || [get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
      error "reference pin $label is inside a macro"
    }
    lappend references [format "port_reference clock=%s corner=%s mode=%s registers=%d mean_ps=%.1f pin_ps=%.1f pin=%s" \
      $clock $corner $mode [dict size $pins] $mean $arrival $label]
  } error]} {
    fail reference "$clock: $error"
  }
}
set_propagated_clock [all_clocks]
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave the registers behind the 72 gates untimed in shift mode.
# There scan_en is freed, so that shift and capture paths are both timed at
# the shift period, which covers the shift paths and more.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  say "  scan_en freed in shift mode, see the comment in the script"
}
if {[get_clocks -quiet clk] eq ""} {
  stop sdc "the SDC defines no clock clk"
}
set period [get_property [get_clocks clk] period]
elapsed sdc

if {$edit ne ""} {
  say "  edit $edit"
  if {[catch {source $edit} error]} {
    stop edit "$edit stopped: $error"
  }
}

# Compute registers
proc is_bend {name} {
  return [regexp {^u_bend[./]} $name]
}

set rising {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  dict set rising $pin 1
}
set falling {}
foreach pin [all_registers -fall_clock clk -clock_pins] {
  dict set falling $pin 1
}

set groups {tile {} spine {} sram {}}
set register_pins {}
set arrivals {}
set unclocked {}
set stopped {}
set two_clocks {}
set odd {}
set edgeless {}
foreach pin [all_registers -clock_pins] {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$clocks eq {}} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend stopped [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  if {"clk" ni $clocks} {
    continue
  }
  if {[llength $clocks] > 1} {
    lappend two_clocks [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set inst [$pin instance]
  if {[get_property $inst ref_name] eq "fakeram_256x128"} {
    set group sram
  } elseif {[tile_of $name] ne ""} {
    set group tile
  } else {
    set group spine
  }
  if {[dict exists $rising $pin]} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
  } elseif {[dict exists $falling $pin]} {
    set late [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
    set early [expr {[get_property $pin arrival_min_fall] - $period / 2.0}]
  } else {
    lappend odd $name
    continue
  }
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend edgeless $name
    continue
  }
  dict lappend groups $group [list $name $early $late]
  dict set register_pins $pin [list $name $group]
}
elapsed registers

# Clock gates with their enables tied low (the unused atoms' registers) hold the clock pin constant.
if {[llength $stopped]} {
  say "  [llength $stopped] registers have their clock held constant in mode $mode, such as [some $stopped]"
}
if {[llength $unclocked]} {
  fail registers "[llength $unclocked] registers are reached by no clock: [some $unclocked]"
}
if {[llength $two_clocks]} {
  fail registers "[llength $two_clocks] registers are reached by clk and another clock: [some $two_clocks]"
}
if {[llength $odd]} {
  fail registers "[llength $odd] clk registers are neither rise nor fall triggered: [some $odd]"
}
# OpenSTA disables the kit ICG's unconditional CLK to GCLK arc once SE is held at 1, so in shift mode
# only the falling edge passes the clock gates and the registers behind them go untimed.
if {[llength $edgeless]} {
  fail registers "[llength $edgeless] clk registers see no active clock edge, so their paths are not timed: [some $edgeless]"
}
set file [open $out/unclocked.txt w]
foreach name $stopped {
  puts $file "held\t$name"
}
foreach name $unclocked {
  puts $file "unclocked\t$name"
}
foreach name $edgeless {
  puts $file "no active edge\t$name"
}
close $file
set empty 0
foreach group {tile spine sram} {
  if {![llength [dict get $groups $group]]} {
    fail registers "no $group registers clocked by clk"
    incr empty
  }
}
if {$empty} {
  finish
}

# Clock arrival at every compute register
# report_clock_skew pairs early with late arrivals and so reads far above the real spread.
# The spread here is taken over one side at a time, and the late side is held to the limit.
proc spread {entries} {
  set early [lmap entry $entries {lindex $entry 1}]
  set late [lmap entry $entries {lindex $entry 2}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  return [list [llength $entries] $late_min $late_max [expr {$late_max - $late_min}] $mean $early_spread]
}

set file [open $out/arrivals.tsv w]
puts $file "pin\tgroup\tearly_ps\tlate_ps"
dict for {group entries} $groups {
  foreach entry $entries {
    lassign $entry name early late
    puts $file "$name\t$group\t[ps $early]\t[ps $late]"
  }
}
close $file

say ""
say "clk arrival at the register clock pins, late (early spread alongside), ps"
say [format "  %-16s %6s %8s %8s %8s %8s %8s" group pins min max spread mean early]
set everything {}
foreach {group label} {tile "tile flops" spine "spine flops" sram "SRAM clocks"} {
  set entries [dict get $groups $group]
  lappend everything {*}$entries
  lassign [spread $entries] count low high width mean early_width
  say [format "  %-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $low $high $width $mean $early_width]
}
lassign [spread $everything] count low high width mean early_width
say [format "  %-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" all $count $low $high $width $mean $early_width]
if {$width > $skew_limit} {
  fail skew "the clk arrivals spread over [ps $width] ps, limit $skew_limit ps"
}

say ""
say "port budgets count from the mean clock arrival at the spine's registers (tiles and SRAMs left out, as in sign-off)"
foreach line $references {
  say "  $line"
}

# Hop pin sets
proc side_pins {inst patterns} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set port [$pin port_name]
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend pins $pin
        break
      }
    }
  }
  $iterator finish
  return $pins
}

set launch {}
dict for {pin entry} $register_pins {
  lassign $entry name group
  set tile [tile_of $name]
  if {$tile ne ""} {
    dict lappend launch $tile $pin
  } elseif {[is_bend $name]} {
    dict lappend launch bend $pin
  } else {
    dict lappend launch spine $pin
  }
}
if {![dict exists $launch bend]} {
  stop hops "no row 3 bend registers (u_bend) clocked by clk"
}

# Spine capture points: register data pins and the enables of the spine's clock gates.
set capture {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[tile_of $name] ne ""} {
    continue
  }
  dict lappend capture [expr {[is_bend $name] ? "bend" : "spine"}] $pin
}
foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach port {ENA SE} {
    dict lappend capture spine {*}[get_pins -quiet [get_full_name $inst]/$port]
  }
}

set west_inputs {rec_in_* coef_in_* rst_n scan_in*}
set east_inputs {req_in_* res_in_*}
set west_outputs {req_out_* res_out_*}

proc tile_at {row column} {
  return [dict get $::tiles $row $column]
}

proc tile_label {row column} {
  return "tile($row,$column)"
}

# Each hop: label, whether shift mode must time it, then the find_timing_paths selection.
set hops {}
foreach row {0 1 2 3} {
  set head [tile_at $row 0]
  if {$row < 3} {
    lappend hops [list "row $row spine > [tile_label $row 0]" 0 \
      -from [dict get $launch spine] -through [side_pins $head $west_inputs]]
    lappend hops [list "row $row [tile_label $row 0] > spine" 0 \
      -from [dict get $launch [get_full_name $head]] -through [side_pins $head $west_outputs]]
  } else {
    lappend hops [list "row 3 spine > bend" 0 \
      -from [dict get $launch spine] -to [dict get $capture bend]]
    lappend hops [list "row 3 bend > [tile_label 3 0]" 0 \
      -from [dict get $launch bend] -through [side_pins $head $west_inputs]]
    lappend hops [list "row 3 [tile_label 3 0] > bend" 0 \
      -from [dict get $launch [get_full_name $head]] -through [side_pins $head $west_outputs] \
      -to [dict get $capture bend]]
    lappend hops [list "row 3 bend > spine" 0 \
      -from [dict get $launch bend] -to [dict get $capture spine]]
  }
  for {set column 0} {$column + 1 < $columns} {incr column} {
    set west [tile_at $row $column]
    set east [tile_at $row [expr {$column + 1}]]
    set west_label [tile_label $row $column]
    set east_label [tile_label $row [expr {$column + 1}]]
    # The row scan chains cross every tile boundary eastward, so shift mode times these hops too.
    lappend hops [list "row $row $west_label > $east_label" 1 \
      -from [dict get $launch [get_full_name $west]] -through [side_pins $east $west_inputs]]
    lappend hops [list "row $row $east_label > $west_label" 0 \
      -from [dict get $launch [get_full_name $east]] -through [side_pins $west $east_inputs]]
  }
}

# Tile boundary
# paths.csv names each path by the pins where it crosses the tile boundary, as the hierarchical view
# does: a launch inside a tile by the tile pin it leaves through, a capture by the pin it enters by.
proc drives {pin} {
  set direction [sta::pin_direction $pin]
  if {[$pin is_top_level_port]} {
    return [expr {$direction in {input bidirect}}]
  }
  return [expr {$direction in {output bidirect tristate}}]
}

set exits {}
set entries {}
set tile_inputs {}
set tile_outputs {}
dict for {row members} $tiles {
  dict for {column inst} $members {
    set tile [get_full_name $inst]
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set port_pin [$iterator next]
      set name [get_full_name $port_pin]
      set inside {}
      set outside {}
      set connected [$port_pin connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_hierarchical]} {
          continue
        }
        if {[tile_of [get_full_name $pin]] eq $tile} {
          lappend inside $pin
        } else {
          lappend outside $pin
        }
      }
      $connected finish
      switch [sta::pin_direction $port_pin] {
        input {
          set loads [lmap pin $inside {if {[drives $pin]} continue; set pin}]
          lappend tile_inputs [list $port_pin $loads]
          foreach driver [lmap pin $outside {if {![drives $pin]} continue; set pin}] {
            foreach load $loads {
              dict set entries "[get_full_name $driver] [get_full_name $load]" $name
            }
          }
        }
        output {
          lappend tile_outputs $port_pin
          foreach driver [lmap pin $inside {if {![drives $pin]} continue; set pin}] {
            foreach load $outside {
              dict set exits "[get_full_name $driver] [get_full_name $load]" $name
            }
          }
        }
      }
    }
    $iterator finish
  }
}
if {![llength $tile_inputs] || ![llength $tile_outputs]} {
  stop boundary "the tiles show [llength $tile_inputs] input and [llength $tile_outputs] output pins"
}

# Data pins of a path, from its startpoint on
proc data_pins {path} {
  set names [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
  set first [lsearch -exact $names [get_full_name [[$path start_path] pin]]]
  if {$first < 0} {
    return {}
  }
  return [lrange $names $first end]
}

proc boundary_from {names} {
  set start [lindex $names 0]
  if {[tile_of $start] eq ""} {
    return $start
  }
  for {set at 0} {$at + 1 < [llength $names]} {incr at} {
    set key "[lindex $names $at] [lindex $names $at+1]"
    if {[dict exists $::exits $key]} {
      return [dict get $::exits $key]
    }
  }
  return ""
}

proc boundary_to {names} {
  set end [lindex $names end]
  set tile [tile_of $end]
  if {$tile eq ""} {
    return $end
  }
  for {set at [expr {[llength $names] - 1}]} {$at > 0} {incr at -1} {
    set key "[lindex $names $at-1] [lindex $names $at]"
    if {[dict exists $::entries $key] && [tile_of [dict get $::entries $key]] eq $tile} {
      return [dict get $::entries $key]
    }
  }
  return ""
}

proc kind_of {from to} {
  set port [expr {[is_port $from] || [is_port $to]}]
  if {[is_tile_pin $from] || [is_tile_pin $to]} {
    return [expr {$port ? "tile_port" : "hop"}]
  }
  return [expr {$port ? "port" : ""}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set rows {}
set unmapped {}

# Adds a row to paths.csv, or notes the path when its boundary pins cannot be found.
proc row {kind from to check slack label} {
  if {$from eq "" || $to eq ""} {
    lappend ::unmapped $label
    return
  }
  lappend ::rows [list $kind $from $to $check [ps $slack]]
}

proc worst_paths {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $path_end]
    }
  }
  # Path ends last only until the next search, so they are read here.
  dict for {check entry} $worst {
    lassign $entry slack path_end
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set names [data_pins [$path_end path]]
    dict set worst $check [list $slack $start $end [boundary_from $names] [boundary_to $names]]
  }
  return $worst
}

say ""
say "hops, worst slack in ps"
say [format "  %-32s %-5s %9s  %s" hop check slack "from > to"]
set missing_paths 0
foreach hop $hops {
  set selection [lassign $hop label required]
  set worst [worst_paths {*}$selection]
  foreach check {setup hold} {
    if {![dict exists $worst $check]} {
      say [format "  %-32s %-5s %9s" $label $check "no path"]
      if {$mode eq "func" || $required} {
        fail "hop $label $check" "no timed path"
      }
      continue
    }
    lassign [dict get $worst $check] slack start end from to
    say [format "  %-32s %-5s %9.1f  %s > %s" $label $check $slack $start $end]
    row hop $from $to $check $slack "hop $label $check"
    if {$slack < 0} {
      fail "hop $label $check" "slack [ps $slack] ps"
    }
  }
}
elapsed hops

# Whole design
set worst [worst_paths]
say ""
say "design, worst slack in ps"
foreach {check min_max} {setup max hold min} {
  set violations [sta::endpoint_violation_count $min_max]
  if {![dict exists $worst $check]} {
    say [format "  %-5s %9s" $check "no path"]
    fail "design $check" "no timed path"
    continue
  }
  lassign [dict get $worst $check] slack start end from to
  say [format "  %-5s %9.1f  %d violating endpoints, worst %s > %s" $check $slack $violations $start $end]
  set kind [kind_of $from $to]
  if {$from eq "" && $to eq "" && [tile_of $start] ne "" && [tile_of $start] eq [tile_of $end]} {
    # A path that never leaves one tile is the tile's own, which its sign-off times.
    say [format "        inside %s, with no tile pin on the way" [tile_of $start]]
  } elseif {$kind ne "" || $from eq "" || $to eq ""} {
    row $kind $from $to $check $slack "design $check"
  }
  if {$slack < 0 || $violations > 0} {
    fail "design $check" "slack [ps $slack] ps, $violations violating endpoints"
  }
}
elapsed design

# Every tile input pin, with the worst path through it
foreach entry $tile_inputs {
  lassign $entry port_pin loads
  set to [get_full_name $port_pin]
  if {[regexp {/clk$} $to]} {
    continue
  }
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach load $loads {
      set slack [get_property $load slack_$side]
      if {[finite $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack $load]
      }
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack load
    set path [sta::vertex_worst_slack_path [lindex [$load vertices] 0] $side]
    set from [expr {$path eq "NULL" ? "" : [boundary_from [data_pins $path]]}]
    row [kind_of $from $to] $from $to $check $slack "$to $check"
  }
}
elapsed "tile inputs"

# Every capture outside the tiles that a tile output reaches, with the worst path from a tile
set captures {}
foreach path_end [find_timing_paths -through $tile_outputs -path_delay min_max -group_path_count 10000000 \
                    -endpoint_path_count 1] {
  set to [get_full_name [get_property $path_end endpoint]]
  if {[tile_of $to] ne ""} {
    continue
  }
  set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
  set slack [get_property $path_end slack]
  if {[dict exists $captures "$to $check"] && $slack >= [lindex [dict get $captures "$to $check"] 0]} {
    continue
  }
  dict set captures "$to $check" [list $slack [boundary_from [data_pins [$path_end path]]]]
}
dict for {key entry} $captures {
  lassign $key to check
  lassign $entry slack from
  row [kind_of $from $to] $from $to $check $slack $key
}
elapsed "tile outputs"

# Every cluster port but the clocks, with the worst path through it, into ports.csv (the columns of
# paths.csv), so that the cluster's hand-off model can be held to flat timing at each port
# (make check-handoff). paths.csv keeps the tile boundary's paths alone. A port that no path
# reaches in this mode (a false path) gets no row.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set boundary_rows $rows
set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  dict for {check entry} [worst_paths $side $port] {
    lassign $entry slack start end from to
    row [kind_of $from $to] $from $to $check $slack "$name $check"
  }
}
set port_rows $rows
set rows $boundary_rows
set file [open $out/ports.csv w]
puts $file "kind,from,to,check,slack_ps"
foreach entry $port_rows {
  puts $file [join $entry ,]
}
close $file
say ""
say "cluster ports: [llength $port_rows] worst paths in ports.csv"
elapsed "cluster ports"

set file [open $out/paths.csv w]
puts $file "kind,from,to,check,slack_ps"
foreach entry $rows {
  puts $file [join $entry ,]
}
close $file

say ""
say "paths by kind, worst slack in ps (each one in paths.csv)"
say [format "  %-10s %-5s %6s %9s  %s" kind check paths slack "from > to"]
foreach kind {hop tile_port} {
  foreach check {setup hold} {
    set chosen [lmap entry $rows {
      if {[lindex $entry 0] ne $kind || [lindex $entry 3] ne $check} continue
      set entry
    }]
    if {![llength $chosen]} {
      say [format "  %-10s %-5s %6d" $kind $check 0]
      continue
    }
    lassign [lindex [lsort -real -index 4 $chosen] 0] - from to - slack
    say [format "  %-10s %-5s %6d %9.1f  %s > %s" $kind $check [llength $chosen] $slack $from $to]
  }
}
if {[llength $unmapped]} {
  fail boundary "[llength $unmapped] paths cross no tile pin that the script can name: [some $unmapped]"
}
set kinds [lsort -unique [lmap entry $rows {lindex $entry 0}]]
if {"hop" ni $kinds || "tile_port" ni $kinds} {
  fail boundary "paths.csv holds no hop or no tile_port path"
}

finish
