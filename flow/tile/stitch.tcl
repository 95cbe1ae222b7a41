# Scan chains by location, before the clock tree

# Chain k runs from scan_in[k] on the west edge to scan_out[k] on the east
# edge, through the flops of the k-th horizontal band from the north. In a
# band the chain snakes up and down strips of 4 um, from west to east.
# SDFH has only QN, so every link inverts: the i-th flop of a chain takes
# the shifted bit inverted when i is even, and scan_out gives the last
# flop's value inverted.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set strip [expr {round(4.0 * $dbu)}]

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        utl::error FLW 961 "no port $name"
    }
    return [$term getNet]
}

# Drop a tie cell and its net once nothing else hangs on them.
proc tie {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_TIELOW"}]
}

proc remove_tie {net} {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        return 0
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![tie $inst]} {
        return 0
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return 1
}

# A port buffer at the pin, placed for legalization.
proc port_buffer {master name port input output} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[tie [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# flops still tied
set flops {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
        continue
    }
    if {[tied [$si getNet]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# chains, north first by their pins
set chains {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} {
        lappend chains [list $index [[lindex [$term getBPins] 0] getBBox]]
    }
}
set chains [lsort -decreasing -command {apply {{a b} {expr {[[lindex $a 1] yMin] - [[lindex $b 1] yMin]}}}} $chains]
set count [llength $chains]
if {$count == 0 || [llength $flops] < $count} {
    utl::error FLW 962 "scan stitch: [llength $flops] tied flops for $count chains"
}

# bands of equal count, snake order within each
set flops [lsort -integer -decreasing -index 2 $flops]
set total [llength $flops]
set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
set removed 0
set wire_total 0.0
for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set column [expr {$x / $strip}]
        set key [expr {$column % 2 ? $y : -$y}]
        lappend members [list $inst $column $key $x $y]
    }
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]

    set index [lindex $chains $band 0]
    set input_net [port_net "scan_in\[$index\]"]
    set output_net [port_net "scan_out\[$index\]"]

    # scan_in buffer to the first SI
    set net [odb::dbNet_create $block "scan_chain_${index}_in"]
    port_buffer $buffer_master scan_in_buffer_$index "scan_in\[$index\]" $input_net $net
    set previous_x 0
    set previous_y [[lindex $chains $band 1] yMin]
    set wire 0
    set names {}
    foreach member $members {
        lassign $member inst column key x y
        set si [$inst findITerm SI]
        set tie_net [$si getNet]
        $si disconnect
        $si connect $net
        incr removed [remove_tie $tie_net]
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
        lappend names [$inst getName]

        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[llength $names]"]
            $qn connect $net
        }
    }

    # last QN through a buffer to scan_out, in place of its tie
    foreach iterm [$output_net getITerms] {
        set inst [$iterm getInst]
        if {![tie $inst]} {
            utl::error FLW 963 "scan_out\[$index\] is driven by [$inst getName], not a tie"
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    port_buffer $buffer_master scan_out_buffer_$index "scan_out\[$index\]" $net $output_net
    set wire [expr {double($wire + abs([[$block getDieArea] xMax] - $previous_x)) / $dbu}]
    set wire_total [expr {$wire_total + $wire}]

    utl::info FLW 964 [format "scan chain %d: %d flops, about %.0f um, %s to %s" \
        $index [llength $names] $wire [lindex $names 0] [lindex $names end]]
    puts $report "chain $index [llength $names]"
    puts $report [join $names \n]
}
close $report
utl::info FLW 965 [format "scan stitch: %d flops on %d chains, %d ties removed, about %.0f um of chain wire" \
    $total $count $removed $wire_total]

# scan_en port buffer and tree
# scan_en is constant in either mode of the SDC, so the flow has neither
# buffered it nor repaired its 2,830 loads. From here on the flow leaves it
# free, so that repair also sees the shift paths.
set enable_net [port_net scan_en]
set enable_loads [odb::dbNet_create $block scan_en_loads]
foreach iterm [$enable_net getITerms] {
    $iterm disconnect
    $iterm connect $enable_loads
}
port_buffer $buffer_master scan_en_buffer scan_en $enable_net $enable_loads
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
