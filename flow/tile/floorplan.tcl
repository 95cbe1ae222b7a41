# Tile outline from the synthesized area

source [file join [file dirname [info script]] ../common/scan.tcl]

# The stock floorplan step applies no dont_use before its timing repair.
set_dont_use $::env(DONT_USE_CELLS)
eliminate_dead_logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set height $::env(TILE_HEIGHT)
set pitches [expr {round($height / $row_height)}]
if {abs($pitches * $row_height - $height) > 1e-6} {
    utl::error FLW 911 "tile height $height um is not a whole number of rows"
}

# Rows fill every row pitch of the tile but the first and the last. A rail
# on the die edge would lie half outside it, and pdngen drops its vias
# (PDN-0195), which leaves the edge row's supply open.
set rows [expr {$pitches - 2}]
set core_bottom $row_height
set core_top [expr {$height - $row_height}]
set core_height [expr {$core_top - $core_bottom}]

# cell area with scan flops and one tie for every tied input
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tie_area [master_area [scan_tie_master]]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
        set cell_area [expr {$cell_area + $tie_area}]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                set cell_area [expr {$cell_area + max(0, $loads - 1) * [master_area $master]}]
            }
        }
    }
}

# taps, two end caps a row and on average one tap in 50 um (a 25 um checkerboard)
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]
set utilization $::env(TILE_UTILIZATION)

# Width is a whole number of 0.432 um steps, eight sites and nine M5 tracks.
set step 0.432
set width [expr {$cell_area / $utilization / $core_height}]
for {set pass 0} {$pass < 4} {incr pass} {
    set taps [expr {round($rows * (2 + $width / 50.0))}]
    set total_area [expr {$cell_area + $taps * $tap_area}]
    set width [expr {round($total_area / $utilization / $core_height / $step) * $step}]
}
set width [format %.3f $width]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [format "0 %.3f %s %.3f" $core_bottom $width $core_top]
utl::info FLW 912 [format "tile size: cells %.1f um2 (%d scan flops), taps %d, width %s um, height %s um, %d rows, utilization %.2f%%" \
    $cell_area $flops $taps $width $height $rows [expr {100.0 * $total_area / ($width * $core_height)}]]
