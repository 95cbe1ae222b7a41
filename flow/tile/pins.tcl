# Tile pins

# West and east pins are on M4. M6 carries the tile's supply straps and
# pins, and M4 is the lowest horizontal layer above the cell pins that is
# free of the grid. North pins are on M5, between its supply straps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc port_names {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# The east partner of a west pin, at the same y so hops run straight across.
proc east_partner {name} {
    foreach {west east} {rec_in_ rec_out_ coef_in_ coef_out_ req_out_ req_in_ res_out_ res_in_ scan_in scan_out rst_n rst_out_n} {
        if {[string first $west $name] == 0} {
            return $east[string range $name [string length $west] end]
        }
    }
    utl::error FLW 921 "no east partner for $name"
}

# west pins from north to south, scan inputs spread over the height
set west {}
foreach pattern {rec_in_* coef_in_* req_out_* res_out_* rst_n} {
    lappend west {*}[port_names $pattern]
}
set scan_inputs [port_names scan_in*]
set chains [llength $scan_inputs]
set count [expr {[llength $west] + $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set position [expr {int(($chain + 0.5) * $count / $chains)}]
    set west [linsert $west $position [lindex $scan_inputs $chain]]
}

# slots on M4 tracks (offset 0.012, pitch 0.048), spread evenly from the top
set track_offset 0.012
set track_pitch 0.048
set tracks [expr {int(floor(($height - $track_offset) / $track_pitch))}]
set stride [expr {$tracks / $count}]
set first [expr {$tracks - ($tracks - ($count - 1) * $stride) / 2}]
set pin_size {0.2 0.024}
set index 0
foreach name $west {
    set y [expr {$track_offset + ($first - $index * $stride) * $track_pitch}]
    set partner [east_partner $name]
    if {[$block findBTerm $partner] eq "NULL"} {
        utl::error FLW 922 "east partner $partner of $name is missing"
    }
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name $partner -layer M4 -location [list $width $y] -pin_size $pin_size -force_to_die_boundary
    incr index
}

# north pins, clk in the middle of the edge between two M5 strap pairs
# A strap pair spans 0.3 to 0.612 um and repeats every 5.4 um (pdn.tcl).
set strap_pitch 5.4
set gap_centre [expr {0.456 + $strap_pitch / 2.0}]
set middle [expr {$gap_centre + round(($width / 2.0 - $gap_centre) / $strap_pitch) * $strap_pitch}]
set m5_offset 0.012
set m5_pitch 0.048
set north [list clk {*}[port_names tile_col*] scan_en]
set offsets {0 -0.96 0.96 1.92}
foreach name $north offset $offsets {
    set x [expr {$middle + $offset}]
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.2} -force_to_die_boundary
}

utl::info FLW 923 [format "pins: %d west/east pairs on M4 every %.3f um, clk at x = %.3f um" [llength $west] [expr {$stride * $track_pitch}] $middle]
