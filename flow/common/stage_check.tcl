# Stage checks: constraints, endpoints, macros and supplies

# Runs under ORFS 'make run' on CHECK_DB. CHECK_SDC replaces SDC_FILE and
# CHECK_EDIT names a Tcl file that changes the database before the checks;
# both serve the bad inputs under tests/cases. CHECK_LEGAL=1 says the cells
# are legally placed, so the grid check includes every instance.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty CHECK_EDIT]} {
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

proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$status} {
        puts "Error: $message"
        append text "\nError: $message\n"
    }
    return $text
}

proc count_lines {text pattern} {
    set count 0
    foreach line [split $text \n] {
        if {[regexp $pattern $line]} {
            incr count
        }
    }
    return $count
}

# constraints
# Every warning or error while the SDC is read counts, above all a name
# that matches nothing (STA-0366 for a port).
set sdc [expr {[env_var_exists_and_non_empty CHECK_SDC] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
set mode [expr {[env_var_exists_and_non_empty SIGNOFF_MODE] ? $::env(SIGNOFF_MODE) : "func"}]
puts "check: reading $sdc in mode $mode"
set text [captured {read_sdc $sdc}]
record sdc_read [count_lines $text {^(\[WARNING|\[ERROR|Error)}] "warnings while reading the SDC"

# endpoints and clocks
# Inputs matching CHECK_BOUNDED_INPUTS have a set_max_delay in place of an
# input delay, so check_setup's list of inputs without one may hold them.
set bounded [expr {[env_var_exists_and_non_empty CHECK_BOUNDED_INPUTS] ? $::env(CHECK_BOUNDED_INPUTS) : {}}]
proc bounded_input {name} {
    foreach pattern $::bounded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set text [captured {check_setup -verbose}]
set counts {}
set names {}
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count kind]} {
        dict set counts $kind $count
        dict set names $kind {}
    } elseif {[regexp {^  (\S+)} $line -> name] && [info exists kind]} {
        dict lappend names $kind $name
    }
}
set unconstrained 0
set other 0
dict for {kind count} $counts {
    if {[string match "unconstrained endpoint*" $kind]} {
        incr unconstrained $count
    } elseif {[string match "input port* missing set_input_delay" $kind]} {
        foreach name [dict get $names $kind] {
            incr other [expr {![bounded_input $name]}]
        }
    } else {
        incr other $count
    }
}
record unconstrained $unconstrained "unconstrained endpoints"
record setup_checks $other "other check_setup warnings (unclocked, loops, missing delays)"

# macros
# A block must be fixed, inside the core, on the site grid, upright or
# mirrored, and clear of every other block.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set reasons {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend reasons "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend reasons "outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend reasons "off the site grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend reasons "orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend reasons "overlaps [$other getName]"
        }
    }
    if {[llength $reasons]} {
        puts "  illegal macro [$inst getName]: [join $reasons {, }]"
        incr illegal
    }
    lappend macros $inst
}
record macros $illegal "illegal macros of [llength $macros]"

# supplies
# Every supply pin is on a supply net of its own kind, and the grid
# reaches every shape, and every instance once the cells are legal.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "  open supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
record supply_pins $open "supply pins off their net"

set grid_args [expr {[env_var_equals CHECK_LEGAL 1] ? {} : {-floorplanning}}]
set broken 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set text [captured {check_power_grid -net [$net getName] {*}$grid_args}]
    if {[count_lines $text {PSM-00(38|39|69)}]} {
        incr broken
    }
}
record supply_grid $broken "supply nets with unconnected shapes or instances"

if {[llength $failures]} {
    utl::error FLW 931 "stage checks failed: [join $failures {, }]"
}
puts "check: all stage checks passed on [file tail $::env(CHECK_DB)]"
