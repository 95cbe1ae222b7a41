# Tile floorplan and scan targets

# Runs under ORFS 'make run' (flow/tile/tile.mk, tile-check-floorplan) on
# CHECK_DB, the placed tile by default, with the floorplan database beside
# it for the utilization. CHECK_EDIT names a Tcl file that changes the
# databases or settings first; it serves the bad inputs under tests/cases.

set results $::env(RESULTS_DIR)
set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
read_db $placed_file
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb

set block [ord::get_db_block]
set floorplan_block [[$floorplan_db getChip] getBlock]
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
proc area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# settings
set wrong 0
foreach {name value} {MAX_ROUTING_LAYER M6 MIN_ROUTING_LAYER M2 TILE_HEIGHT 84.24 TILE_UTILIZATION 0.58 ASAP7_USE_VT {LVT SLVT} CORNERS {slow fast}} {
    set actual [expr {[info exists ::env($name)] ? [string trim $::env($name)] : "(unset)"}]
    if {$actual ne $value} {
        puts "  setting $name is '$actual', expected '$value'"
        incr wrong
    }
}
record settings $wrong "flow settings off target"

# utilization at the floorplan, every cell and tap over the core
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $cell_area / [area [$floorplan_block getCoreArea]]}]
record utilization [expr {abs($utilization - 58.0) > 1.0}] [format "floorplan utilization %.2f%% (58 +-1)" $utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [area [$inst getBBox]]}]
}
puts [format "  placed utilization %.2f%%" [expr {100.0 * $placed_area / [area [$block getCoreArea]]}]]

# outline, 312 row pitches tall
set die [$block getDieArea]
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set core [$block getCoreArea]
set outline 0
if {abs($height - 84.24) > 1e-6 || [$die xMin] != 0 || [$die yMin] != 0} {
    puts "  die is [microns [$die xMin]] [microns [$die yMin]] $width x $height um"
    incr outline
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    puts "  core leaves the die"
    incr outline
}
record outline $outline "tile $width x $height um"

# pin sides and layers
proc pin_box {term} {
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
        return ""
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        return ""
    }
    return [lindex $boxes 0]
}
proc side_of {name} {
    foreach {pattern side} {
        rec_in_* west coef_in_* west req_out_* west res_out_* west rst_n west scan_in* west
        rec_out_* east coef_out_* east req_in_* east res_in_* east rst_out_n east scan_out* east
        clk north tile_col* north scan_en north
    } {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

set misplaced 0
set signal_pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set side [side_of $name]
    set box [pin_box $term]
    if {$side eq "" || $box eq ""} {
        puts "  pin $name: no side, or not exactly one placed shape"
        incr misplaced
        continue
    }
    set layer [[$box getTechLayer] getName]
    set expected [dict get {west {M4 xMin 0} east {M4 xMax 1} north {M5 yMax 2}} $side]
    lassign $expected want_layer edge which
    set edge_value [lindex [list [$die xMin] [$die xMax] [$die yMax]] $which]
    if {$layer ne $want_layer || [$box $edge] != $edge_value} {
        puts "  pin $name: $layer at ([microns [$box xMin]], [microns [$box yMin]]), expected $want_layer on the $side edge"
        incr misplaced
    }
}
record pin_sides $misplaced "pins off their edge or layer, of $signal_pins"

# west and east partners at the same offset
set offsets 0
foreach {west east} {rec_in_ rec_out_ coef_in_ coef_out_ req_out_ req_in_ res_out_ res_in_ scan_in scan_out rst_n rst_out_n} {
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[string first $west $name] != 0} {
            continue
        }
        set partner [$block findBTerm $east[string range $name [string length $west] end]]
        set box [pin_box $term]
        if {$partner eq "NULL" || $box eq "" || [pin_box $partner] eq ""} {
            puts "  pin $name: no placed east partner"
            incr offsets
            continue
        }
        set partner_box [pin_box $partner]
        if {[$box yMin] != [$partner_box yMin] || [$box yMax] != [$partner_box yMax]} {
            puts "  pin $name at y [microns [$box yMin]], partner [$partner getName] at y [microns [$partner_box yMin]]"
            incr offsets
        }
    }
}
record pin_offsets $offsets "west pins not level with their east partner"

# clk in the middle of the north edge, no north pin on a supply strap
set north 0
set clock_box [pin_box [$block findBTerm clk]]
if {$clock_box ne "" && abs([microns [expr {[$clock_box xMin] + [$clock_box xMax]}]] / 2.0 - $width / 2.0) > 2.7} {
    puts "  clk at x [microns [$clock_box xMin]], middle is [expr {$width / 2.0}]"
    incr north
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
                continue
            }
            foreach name {clk tile_col[0] tile_col[1] scan_en} {
                set box [pin_box [$block findBTerm $name]]
                if {$box ne "" && [$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax]} {
                    puts "  pin $name overlaps an M5 strap of [$net getName]"
                    incr north
                }
            }
        }
    }
}
record north_pins $north "clk off the middle, or north pins on straps"

# routing layers, supply pins on M6 and nothing above it
set layers 0
set top_level [[[ord::get_db] getTech] findLayer M6]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
                puts "  pin [$term getName] on [$layer getName]"
                incr layers
            }
            if {[$term getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
                puts "  supply pin [$term getName] on [$layer getName]"
                incr layers
            }
        }
    }
}
foreach supply {VDD VSS} {
    set term [$block findBTerm $supply]
    if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
        puts "  no $supply pin"
        incr layers
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
                incr layers
            }
        }
    }
}
record layers $layers "pins or supply wires above M6, supply pins off M6"

# scan flops, every flop swapped, SE on scan_en
set flops 0
set scan_flops 0
set wrong_enable 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] ne $enable_net} {
            incr wrong_enable
        }
    }
}
record scan_flops [expr {$flops - $scan_flops + $wrong_enable}] "flops without scan or with SE off scan_en ($scan_flops of $flops are SDFH)"

# clock gates kept, SE on scan_en
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        if {[[$inst findITerm SE] getNet] ne $enable_net} {
            incr loose_gates
        }
    }
}
record clock_gates [expr {$loose_gates + ($gates == 0)}] "clock gates with SE off scan_en, of $gates"

# SLVT share of the logic cells, at most 25%
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
record slvt_share [expr {$share > 25.0}] [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

if {[llength $failures]} {
    utl::error FLW 941 "floorplan checks failed: [join $failures {, }]"
}
puts "check: floorplan and scan targets met on [file tail $placed_file]"
