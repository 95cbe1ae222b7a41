# Scan flop swap by odb

# The scan twin of a plain flop master, or "" for any other master.
# Yosys maps to DFFHQN only (DFFHQx4 is dont_use), and each drive has an
# SDFH of the same drive. No ASAP7 scan flop has an asynchronous reset.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for [$master getName]"
    }
    return $twin
}

proc scan_tie_master {} {
    return [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
}

# Replace every plain flop by its scan twin, SE on the scan enable port and
# SI on a tie low. Chain stitching rewires SI later.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL"} {
        utl::error FLW 902 "no port $enable_port"
    }
    set enable_net [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        $enable_term connect $enable_net
    }

    set tie_master [scan_tie_master]
    set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
    set tie [odb::dbInst_create $block $tie_master scan_tie]
    set tie_net [odb::dbNet_create $block scan_tie]
    [$tie findITerm $tie_pin] connect $tie_net

    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $tie_net
        incr swapped
    }
    utl::info FLW 903 "scan swap: $swapped flops to SDFH, SE on $enable_port"
    return $swapped
}
