# Clocked registers and timed endpoints in one mode, and the cluster's reset paths to its ports

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures {}
proc record {check count detail} {
    global failures
    puts [format "check %-14s %6d  %s" $check $count $detail]
    if {$count != 0} {
        lappend failures $check
    }
}

# database
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
if {![file exists $::env(CHECK_DB)]} {
    utl::error FLW 941 "mode timing: no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
if {[env_var_exists_and_non_empty CHECK_EDIT]} {
    puts "check: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# constraints
# The SDC is read as sign-off reads it. The cluster flow's CLUSTER_SCAN_FREE
# and the tile views' TILE_DRIVERS would each give it another scan_en or
# another set of drivers.
unset -nocomplain ::env(CLUSTER_SCAN_FREE) ::env(TILE_DRIVERS)
puts "check: reading $::env(CHECK_SDC) in mode $mode on [file tail $::env(CHECK_DB)]"
sta::redirect_string_begin
set status [catch {read_sdc $::env(CHECK_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
    utl::error FLW 942 "mode timing: reading the SDC failed: $message"
}
set warnings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $text]
record sdc_read $warnings "warnings while reading the SDC"

# The cluster's scan flops are put in at its floorplan, so on the synthesized
# netlist only func mode is checked. Shift mode is shown for reference.
set checked [expr {$design ne "eam_cluster" || $mode eq "func"}]
if {!$checked} {
    puts "check: the cluster's scan flops come at its floorplan, so its shift counts below are shown, not checked"
}

# unclocked registers
# A register counts as clocked only when a clock reaches its clock pin with
# the edge that launches it. The kit's clock gate passes only the falling
# edge of clk once its SE is held at 1, so a pin can carry clk and still
# never be clocked.
sta::find_timing
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
    utl::error FLW 943 "mode timing: no register clock pins in $design"
}
set unclocked 0
foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set active {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            foreach arc [$edge timing_arcs] {
                lappend active [$arc from_edge_name]
            }
        }
    }
    $edges finish
    if {$active eq ""} {
        utl::error FLW 947 "mode timing: no clock-to-output arc at [get_full_name $pin]"
    }
    set missing {}
    foreach rise_fall [lsort -unique $active] {
        set clocked 0
        set paths [$vertex path_iterator $rise_fall max]
        while {[$paths has_next]} {
            if {[string match "*(clock *" [[$paths next] tag]]} {
                set clocked 1
            }
        }
        $paths finish
        if {!$clocked} {
            lappend missing $rise_fall
        }
    }
    if {$missing ne ""} {
        if {$unclocked < 10} {
            puts "  no clock [join $missing /] at [get_full_name $pin]"
        }
        incr unclocked
    }
}
set detail "register clock pins without a clock at their active edge, of [llength $clock_pins]"
if {$checked} {
    record unclocked $unclocked $detail
} else {
    puts [format "shown %-14s %6d  %s" unclocked $unclocked $detail]
}

# Whether an endpoint is driven, through buffers and inverters alone, by a
# port that the SDC cuts in this mode (CHECK_CUT_PORTS).
proc cut_port_driven {name} {
    if {![info exists ::env(CHECK_CUT_PORTS)] || $::env(CHECK_CUT_PORTS) eq ""} {
        return 0
    }
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]]
        }
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            return 0
        }
        set net [[$inst findITerm $pin_name] getNet]
    } else {
        return 0
    }
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                foreach pattern $::env(CHECK_CUT_PORTS) {
                    if {[string match $pattern [$bterm getName]]} {
                        return 1
                    }
                }
                return 0
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set master [[$driver getInst] getMaster]
        if {[llength $inputs] != 1 || [$master isSequential] || [$master isBlock]} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# unconstrained endpoints
# check_setup prints a count and then one indented name per endpoint. Any
# other line means its report has changed, and the check stops.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
set listed 0
set behind_false_path 0
set skipped 0
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
        incr unconstrained $count
    } elseif {[regexp {^  \S+$} $line]} {
        incr listed
        # An endpoint driven only by a port that the SDC cuts in this mode
        # is unconstrained by design.
        set name [string trim $line]
        set cut [cut_port_driven $name]
        if {$cut} {
            incr behind_false_path
            continue
        }
        # endpoints that the caller names, by a regular expression, as having no path in this build
        if {[info exists ::env(CHECK_SKIP_ENDPOINTS)] && $::env(CHECK_SKIP_ENDPOINTS) ne ""
            && [regexp $::env(CHECK_SKIP_ENDPOINTS) $name]} {
            incr skipped
            continue
        }
        if {$listed - $behind_false_path <= 10} {
            puts "  unconstrained $name"
        }
    } elseif {[string trim $line] ne ""} {
        utl::error FLW 944 "mode timing: unexpected line from check_setup: $line"
    }
}
if {$listed != $unconstrained} {
    utl::error FLW 945 "mode timing: check_setup counted $unconstrained unconstrained endpoints and listed $listed"
}
puts [format "shown %-14s %6d  %s" cut_ports $behind_false_path "unconstrained endpoints reached only from the cut ports ($::env(CHECK_CUT_PORTS))"]
if {[info exists ::env(CHECK_SKIP_ENDPOINTS)] && $::env(CHECK_SKIP_ENDPOINTS) ne ""} {
    puts [format "shown %-14s %6d  %s" skipped $skipped "unconstrained endpoints matching $::env(CHECK_SKIP_ENDPOINTS), not counted in this build"]
}
set unconstrained [expr {$unconstrained - $behind_false_path - $skipped}]
if {$checked} {
    record unconstrained $unconstrained "unconstrained endpoints"
} else {
    puts [format "shown %-14s %6d  %s" unconstrained $unconstrained "unconstrained endpoints"]
}

# reset paths to the fabric ports
# rst_n gates fab_in_ready and fab_out_valid through logic alone. Each path
# must be timed against clk by the ports' output delay, for setup at the
# slow corner and for hold at the fast one.
if {$design eq "eam_cluster" && $mode eq "func"} {
    set wrong 0
    foreach port {fab_in_ready fab_out_valid} {
        foreach {delay corner} {max slow min fast} {
            set ends [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] \
                -path_delay $delay -corner $corner -unconstrained]
            set end [lindex $ends 0]
            set problem ""
            if {$end eq ""} {
                set problem "no timed path (none, or a false path)"
            } elseif {[$end is_unconstrained]} {
                set problem "not timed"
            } elseif {[$end is_path_delay]} {
                set problem "timed by a set_max_delay or set_min_delay"
            } elseif {![$end is_output_delay]} {
                set problem "not timed by the output delay"
            } elseif {[get_property [$end target_clk] name] ne "clk"} {
                set problem "captured by [get_property [$end target_clk] name]"
            }
            if {$problem eq ""} {
                puts [format "  rst_n -> %-13s %s %-4s slack %7.1f ps, required %7.1f ps" $port $delay $corner \
                    [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_required_time]]]
            } else {
                puts [format "  rst_n -> %-13s %s %-4s %s" $port $delay $corner $problem]
                incr wrong
            }
        }
    }
    record reset_ports $wrong "reset paths to fab_in_ready and fab_out_valid not timed by their output delay"

    # ring_rst_n reaches the ring flops alone
    set reached {}
    foreach end [find_timing_paths -from [get_ports ring_rst_n] -to [all_outputs] -path_delay max \
                     -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        if {$name ni $reached} {
            puts "  ring_rst_n -> $name"
            lappend reached $name
        }
    }
    record ring_reset [llength $reached] "output ports reached by ring_rst_n through logic"
}

if {[llength $failures]} {
    utl::error FLW 946 "mode timing failed in $mode: [join $failures {, }]"
}
puts "check: $design in $mode passed"
