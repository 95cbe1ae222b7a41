# Spine scan chains by location, before the clock tree

# Chains 32 to 37 take the spine's compute flops and chains 38 and 39 its
# ring flops, so that every chain has one clock. The flops of a domain are
# cut into horizontal bands of equal count from the north, and each chain
# snakes up and down strips of 4 um from west to east within its band. The
# row chains 0 to 31 run through the tiles and are joined in the RTL.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set strip [expr {round(4.0 * $dbu)}]

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        utl::error FLW 981 "no port $name"
    }
    return [$term getNet]
}

proc tie {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_TIELOW"}]
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[tie [$iterm getInst]]} {
            return 1
        }
    }
    return 0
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

source [file join [file dirname [info script]] clock_port.tcl]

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

# flops still tied, by domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || ![tied [$si getNet]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        utl::error FLW 982 "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
set removed 0
set wire_total 0.0
foreach {clock first count} {clk 32 6 ring_clk 38 2} {
    set flops [lsort -integer -decreasing -index 2 [dict get $domains $clock]]
    set total [llength $flops]
    if {$total < $count} {
        utl::error FLW 983 "scan stitch: $total $clock flops for $count chains"
    }
    for {set band 0} {$band < $count} {incr band} {
        set index [expr {$first + $band}]
        set members {}
        foreach flop [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]] {
            lassign $flop inst x y
            set column [expr {$x / $strip}]
            lappend members [list $inst $column [expr {$column % 2 ? $y : -$y}] $x $y]
        }
        set members [lsort -integer -index 2 $members]
        set members [lsort -integer -index 1 $members]

        # A chain must not end on a synchronizer's first stage, where the
        # capture of scan_out would count as a crossing. Such a flop moves
        # one place up the chain.
        set last [lindex $members end 0]
        if {[string match *first_q* [$last getName]] && [llength $members] > 1} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set input_net [port_net "scan_in\[$index\]"]
        set output_net [port_net "scan_out\[$index\]"]
        set net [odb::dbNet_create $block "scan_chain_${index}_in"]
        port_buffer $buffer_master scan_in_buffer_$index "scan_in\[$index\]" $input_net $net
        set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
        set previous_x [$box xMin]
        set previous_y [$box yMin]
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

        if {[llength [$output_net getBTerms]] != 1} {
            utl::error FLW 987 "scan_out\[$index\] shares its net with other ports"
        }
        # The port is driven by a tie, or by the flow's port buffer on a tie.
        set driver ""
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            set tie_net [[$driver findITerm A] getNet]
            if {![tied $tie_net]} {
                utl::error FLW 984 "scan_out\[$index\] is buffered from [$tie_net getName], not a tie"
            }
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $net
            incr removed [remove_tie $tie_net]
        } elseif {$driver ne "" && [tie $driver]} {
            odb::dbInst_destroy $driver
            incr removed
            port_buffer $buffer_master scan_out_buffer_$index "scan_out\[$index\]" $net $output_net
        } else {
            utl::error FLW 984 "scan_out\[$index\] is driven by neither a tie nor a buffer on one"
        }
        set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
        set wire [expr {double($wire + abs([$box xMin] - $previous_x) + abs([$box yMin] - $previous_y)) / $dbu}]
        set wire_total [expr {$wire_total + $wire}]

        utl::info FLW 985 [format "scan chain %d (%s): %d flops, about %.0f um, %s to %s" \
            $index $clock [llength $names] $wire [lindex $names 0] [lindex $names end]]
        puts $report "chain $index [llength $names]"
        puts $report [join $names \n]
    }
}
close $report
utl::info FLW 986 [format "scan stitch: %d chains, %d ties removed, about %.0f um of chain wire" \
    8 $removed $wire_total]

# The chain wires and port buffers are new, so repair them before the tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
