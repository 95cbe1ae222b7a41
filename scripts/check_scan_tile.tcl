# Tile scan chains, traced through the netlist

# Runs under ORFS 'make run' on CHECK_DB, a database after stitching. Each
# chain is followed from scan_in[k] through buffers and inverters to SI
# pins and on from each flop's QN, until it reaches a port.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set failures {}
proc record {check count detail} {
    global failures
    puts [format "check %-14s %6d  %s" $check $count $detail]
    if {$count != 0} {
        lappend failures $check
    }
}

# buffers and inverters pass the chain on, anything else ends it
proc passes {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|INV|HB)} $master]
}

# SI pins and scan outputs that a net reaches through buffers and
# inverters, each as {kind object inversions}
proc reached {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[passes $inst]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set step [string match INV* [[$inst getMaster] getName]]
                lappend found {*}[reached [$output getNet] [expr {$inversions + $step}]]
            }
        }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            lappend found [list port $term $inversions]
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr flops
    }
}

set inputs {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} {
        lappend inputs [list $index $term]
    }
}

set step_back [expr {10 * [$block getDbUnitsPerMicron]}]
set broken 0
set order 0
set on_chains 0
set lengths {}
foreach input [lsort -integer -index 0 $inputs] {
    lassign $input index term
    set net [$term getNet]
    set length 0
    set previous_x -1
    set backward 0
    while 1 {
        set next [reached $net]
        if {[llength $next] != 1} {
            puts "  chain $index: [llength $next] successors after $length flops"
            incr broken
            break
        }
        lassign [lindex $next 0] kind object inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                puts "  chain $index ends at [$object getName]"
                incr broken
            }
            break
        }
        incr length
        if {$length > $flops} {
            puts "  chain $index loops"
            incr broken
            break
        }
        set x [[$object getBBox] xMin]
        if {$x < $previous_x - $step_back} {
            incr backward
        }
        set previous_x $x
        set net [[$object findITerm QN] getNet]
    }
    if {$backward} {
        puts "  chain $index: $backward steps more than 10 um back west"
        incr order
    }
    lappend lengths $length
    incr on_chains $length
}
record chains $broken "chains that branch, loop or end off their own scan_out"
record chain_flops [expr {$flops - $on_chains}] "scan flops off the chains ($on_chains of $flops, lengths [join $lengths {, }])"
record chain_order $order "chains that turn back west"

if {[llength $failures]} {
    utl::error FLW 971 "scan checks failed: [join $failures {, }]"
}
puts "check: all scan checks passed on [file tail $::env(CHECK_DB)]"
