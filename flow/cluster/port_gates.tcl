# Clock gates on the fabric port registers, in a layout of the earlier RTL
#
# The frozen RTL loads fab_out_data when out_load is set and word_q when take
# is set. Synthesis folds each enable into a mux ahead of the register's 128
# D inputs, so fab_out_ready and fab_in_valid each reach 128 muxes through a
# buffer tree, and those are the slowest input paths of the layout.
# eco/port_gates.patch clocks both registers through a clock gate instead
# (enable out_free and fab_in_valid) and leaves in the D logic only what the
# port does not decide. gate_port_registers makes the same change on the
# layout:
#
# - The logic between the port and the register's D inputs is written out,
#   synthesised again by Yosys with the port held at 1, and put back as new
#   cells among the cells that they connect to. With the gate open, the port
#   is 1, so the D inputs see the same values as before.
# - Every clock net of the register gets a clock gate beside its driver, fed
#   from the driver's input, so that the gated registers keep their depth in
#   the tree.
# - Cells left driving nothing go.

namespace eval ::port_gates {
    variable serial 0
}

proc ::port_gates::is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc ::port_gates::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc ::port_gates::outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc ::port_gates::inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# logic cells whose output depends on the net
proc ::port_gates::fanout_cone {net} {
    set found [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $found $inst] || ![is_logic $inst]} {
                continue
            }
            dict set found $inst 1
            lappend queue {*}[outputs $inst]
        }
    }
    return $found
}

# logic cells that the registers' D inputs depend on
proc ::port_gates::fanin_cone {registers} {
    set found [dict create]
    set queue [lmap register $registers {[$register findITerm D] getNet}]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set inst [driver $current]
        if {$inst eq "NULL" || [dict exists $found $inst] || ![is_logic $inst]} {
            continue
        }
        dict set found $inst 1
        lappend queue {*}[inputs $inst]
    }
    return $found
}

# A cell whose output nets have lost every load. A cell with an open output
# (a dummy load of the clock tree) is not one.
proc ::port_gates::unloaded {inst} {
    set nets [outputs $inst]
    if {[llength $nets] == 0} {
        return 0
    }
    foreach net $nets {
        if {[llength [$net getBTerms]] != 0 || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Unloaded cells, until none is left; registers, clock gates and macros stay.
proc ::port_gates::sweep {block} {
    set swept 0
    while 1 {
        set gone 0
        foreach inst [$block getInsts] {
            if {![is_logic $inst]} {
                continue
            }
            if {[unloaded $inst]} {
                ::absent_slots::destroy_inst $inst
                incr gone
            }
        }
        incr swept $gone
        if {$gone == 0} {
            return $swept
        }
    }
}

# a name of the mapped netlist through its assignments
proc ::port_gates::resolve {alias name} {
    set seen 0
    while {[dict exists $alias $name] && [incr seen] < 100} {
        set name [dict get $alias $name]
    }
    return $name
}

proc ::port_gates::location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# The D logic of the registers with the port's net held at 1, synthesised
# again. Returns the number of new cells.
proc ::port_gates::resynthesise {block tag registers port_net} {
    variable serial
    set db [ord::get_db]
    set cone {}
    set fanout [fanout_cone $port_net]
    set fanin [fanin_cone $registers]
    dict for {inst _} $fanin {
        if {[dict exists $fanout $inst]} {
            lappend cone $inst
        }
    }
    if {[llength $cone] == 0} {
        utl::error FLW 820 "port gates: no logic between [$port_net getName] and the $tag register"
    }

    # the cone as a netlist of library cells, every net renamed
    set names [dict create]
    set net_of [dict create]
    foreach inst $cone {
        foreach net [outputs $inst] {
            set name n[dict size $names]
            dict set names $net $name
            dict set net_of $name $net
        }
    }
    set input_names {}
    set lines {}
    set cell_count 0
    foreach inst $cone {
        set master [regsub {_ASAP7_75t_(SL|R)$} [[$inst getMaster] getName] _ASAP7_75t_L]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {$net eq $port_net} {
                set name "1'b1"
            } elseif {[dict exists $names $net]} {
                set name [dict get $names $net]
            } else {
                set name i[dict size $names]
                dict set names $net $name
                dict set net_of $name $net
                lappend input_names $name
            }
            lappend pins ".[[$iterm getMTerm] getName]($name)"
        }
        lappend lines "  $master c[incr cell_count] ([join $pins {, }]);"
    }
    set output_names {}
    set index 0
    foreach register $registers {
        set net [[$register findITerm D] getNet]
        if {![dict exists $names $net] || [lsearch -exact $input_names [dict get $names $net]] >= 0} {
            utl::error FLW 821 "port gates: [$register getName] takes its D input from outside the port's logic"
        }
        lappend output_names o$index
        lappend lines "  assign o$index = [dict get $names $net];"
        incr index
    }
    set work $::env(OBJECTS_DIR)/port_gates_$tag
    file mkdir $work
    set file [open $work/cone.v w]
    puts $file "module cone ([join [concat $input_names $output_names] {, }]);"
    foreach name $input_names {
        puts $file "  input $name;"
    }
    foreach name $output_names {
        puts $file "  output $name;"
    }
    foreach name [dict keys $net_of] {
        if {[string match n* $name]} {
            puts $file "  wire $name;"
        }
    }
    puts $file [join $lines \n]
    puts $file "endmodule"
    close $file

    # Yosys reads the cells' functions from the libraries it maps to.
    set libraries [lsearch -all -inline -regexp $::env(LIB_FILES) {asap7sc7p5t_(AO|OA|SIMPLE|INVBUF)_LVT_}]
    if {[llength $libraries] != 4} {
        utl::error FLW 822 "port gates: four LVT logic libraries expected in LIB_FILES, found [llength $libraries]"
    }
    set script [open $work/synth.ys w]
    foreach library $libraries {
        puts $script "read_liberty -ignore_miss_func $library"
    }
    puts $script "read_verilog $work/cone.v"
    puts $script "hierarchy -top cone"
    puts $script "flatten"
    puts $script "opt -full"
    set dont_use [join [lmap cell $::env(DONT_USE_CELLS) {set _ "-dont_use $cell"}]]
    puts $script "abc -D [expr {int($::env(ABC_CLOCK_PERIOD_IN_PS))}] [join [lmap library $libraries {set _ "-liberty $library"}]] $dont_use"
    puts $script "opt_clean -purge"
    puts $script "stat"
    puts $script "write_verilog -noattr -noexpr $work/mapped.v"
    close $script
    set yosys yosys
    if {[info exists ::env(YOSYS_EXE)] && $::env(YOSYS_EXE) ne ""} {
        set yosys $::env(YOSYS_EXE)
    }
    if {[catch {exec $yosys -q -l $work/synth.log -s $work/synth.ys} message]} {
        utl::error FLW 823 "port gates: Yosys failed on the $tag logic ($work/synth.log): $message"
    }

    # the mapped netlist: cells and aliases
    set file [open $work/mapped.v]
    set text [read $file]
    close $file
    set alias [dict create]
    foreach {_ left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
        dict set alias $left $right
    }
    set cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);} $text]
    if {[llength $cells] == 0} {
        utl::error FLW 824 "port gates: no cell in the mapped $tag logic"
    }
    # new nets for the mapped netlist's own wires
    set new_net [dict create]
    set new_cells {}
    foreach {_ master_name _ connections} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 825 "port gates: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master port_gate_${tag}_[incr serial]]
        lappend new_cells $inst
        foreach {_ pin name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
            set name [resolve $alias [string trim $name]]
            if {[regexp {^[0-9]+'[bh]} $name]} {
                utl::error FLW 826 "port gates: a constant ($name) on $master_name/$pin in the mapped $tag logic"
            }
            if {[dict exists $net_of $name] && [string match i* $name]} {
                set net [dict get $net_of $name]
            } else {
                if {![dict exists $new_net $name]} {
                    dict set new_net $name [odb::dbNet_create $block port_gate_${tag}_net_[incr serial]]
                }
                set net [dict get $new_net $name]
            }
            [$inst findITerm $pin] connect $net
        }
    }

    # each register's D input to its new logic
    set index 0
    foreach register $registers {
        set name [resolve $alias o$index]
        incr index
        if {[dict exists $new_net $name]} {
            set net [dict get $new_net $name]
        } elseif {[dict exists $net_of $name] && [string match i* $name]} {
            set net [dict get $net_of $name]
        } else {
            utl::error FLW 827 "port gates: [$register getName] gets no net ($name) from the mapped $tag logic"
        }
        set pin [$register findITerm D]
        $pin disconnect
        $pin connect $net
    }

    # Places, in two rounds: each new cell at the mean place of the old
    # cells and registers that it connects to (or else at the registers that
    # it feeds), then at the mean place of every cell that it connects to.
    # The first round alone left a bit's cells apart and repaired to
    # -13.9 ps before routing (run 26), the two rounds to +20.0 ps. Eight
    # rounds from the register pulled 295 of the output word's 358 cells
    # into one 20 x 60 um area beside the table SRAMs' read data, where
    # detailed routing of run 24 stalled at about 8,000 violations.
    set loads_of [dict create]
    set drivers_of [dict create]
    foreach inst $new_cells {
        set fed {}
        foreach net [outputs $inst] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend fed [$iterm getInst]
                }
            }
        }
        dict set loads_of $inst $fed
        dict set drivers_of $inst [lmap net [inputs $inst] {driver $net}]
    }
    set is_register [dict create]
    foreach register $registers {
        dict set is_register $register 1
    }
    set fed_by [dict create]
    foreach inst $new_cells {
        set fed_registers [dict create]
        set seen [dict create]
        set queue [list $inst]
        while {[llength $queue] > 0} {
            set queue [lassign $queue current]
            if {[dict exists $seen $current]} {
                continue
            }
            dict set seen $current 1
            foreach load [dict get $loads_of $current] {
                if {[dict exists $is_register $load]} {
                    dict set fed_registers $load 1
                } elseif {[dict exists $loads_of $load]} {
                    lappend queue $load
                }
            }
        }
        if {[dict size $fed_registers] == 0} {
            utl::error FLW 835 "port gates: [$inst getName] of the mapped $tag logic feeds no register"
        }
        dict set fed_by $inst [dict keys $fed_registers]
    }
    set is_new [dict create]
    foreach inst $new_cells {
        dict set is_new $inst 1
    }
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach neighbour [concat [dict get $drivers_of $inst] [dict get $loads_of $inst]] {
            if {$neighbour ne "NULL" && ![dict exists $is_new $neighbour]} {
                lassign [location $neighbour] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} {
            foreach register [dict get $fed_by $inst] {
                lassign [location $register] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        $inst setPlacementStatus PLACED
    }
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach neighbour [concat [dict get $drivers_of $inst] [dict get $loads_of $inst]] {
            if {$neighbour ne "NULL"} {
                lassign [location $neighbour] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        }
    }
    utl::info FLW 828 "port gates: $tag logic of [llength $cone] cells from [$port_net getName] synthesised again as [llength $new_cells] cells"
    return [llength $new_cells]
}

# A clock gate for each clock net of the registers, beside the net's driver
# and fed from its input, or after the driver if that is no buffer.
proc ::port_gates::gate_clocks {block tag registers enable_net prefix} {
    variable serial
    set db [ord::get_db]
    set master [$db findMaster ICGx4_ASAP7_75t_L]
    set scan_net [[[lindex $registers 0] findITerm SE] getNet]
    set groups [dict create]
    foreach register $registers {
        dict lappend groups [[$register findITerm CLK] getNet] $register
    }
    # The gates take the enable through a buffer of their own, so that the
    # hold buffers that they may need stay off the port's other paths. (In a
    # trial without it, hold repair put one between fab_in_valid and its
    # input buffer, and the fabric input's ready register missed setup by
    # 70.7 ps.)
    set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $prefix.enable_buffer]
    [$enable_buffer findITerm A] connect $enable_net
    set gate_enable [odb::dbNet_create $block $prefix.enable]
    [$enable_buffer findITerm Y] connect $gate_enable
    set source [driver $enable_net]
    if {$source ne "NULL"} {
        $enable_buffer setLocation {*}[location $source]
    } else {
        $enable_buffer setLocation {*}[location [lindex $registers 0]]
    }
    $enable_buffer setPlacementStatus PLACED

    set gates 0
    dict for {clock_net members} $groups {
        set source [driver $clock_net]
        set gate [odb::dbInst_create $block $master $prefix.u_cell_$gates]
        incr gates
        [$gate findITerm ENA] connect $gate_enable
        [$gate findITerm SE] connect $scan_net
        if {$source ne "NULL" && [regexp {^BUF} [[$source getMaster] getName]]} {
            [$gate findITerm CLK] connect [[$source findITerm A] getNet]
        } else {
            [$gate findITerm CLK] connect $clock_net
        }
        set gated [odb::dbNet_create $block $prefix.gated_clk_$gates]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
        foreach register $members {
            set pin [$register findITerm CLK]
            $pin disconnect
            $pin connect $gated
        }
        if {$source ne "NULL"} {
            $gate setLocation {*}[location $source]
        } else {
            $gate setLocation {*}[location [lindex $members 0]]
        }
        $gate setPlacementStatus PLACED
    }
    utl::info FLW 829 "port gates: $tag register ([llength $registers] bits) behind $gates clock gates"
    return $gates
}

# The registers by name pattern, each one a register with scan.
proc ::port_gates::registers {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            if {![[$inst getMaster] isSequential] || [$inst findITerm SE] eq "NULL"} {
                utl::error FLW 830 "port gates: [$inst getName] is no scan register"
            }
            lappend found $inst
        }
    }
    return $found
}

# The net that a port's input buffer drives, or the port's own net.
proc ::port_gates::buffered_port {block port} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
            return [lindex [outputs $buffer] 0]
        }
    }
    return $net
}

proc ::port_gates::gate_port_registers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # fabric input word: enable fab_in_valid
    set word [registers $block {^u_fabric_in\.word_q\\\[[0-9]+\\\]}]
    if {[llength $word] != 128} {
        utl::error FLW 831 "port gates: [llength $word] bits of u_fabric_in.word_q"
    }
    set valid [[$block findBTerm fab_in_valid] getNet]
    resynthesise $block word $word $valid
    gate_clocks $block word $word [buffered_port $block fab_in_valid] u_fabric_in.u_gate_word

    # Output word: enable out_free, the OR of fab_out_ready and QN of
    # out_valid (which holds out_valid itself, as its synchronous reset
    # to 0 through the D input shows).
    set data [registers $block {^u_output\.fab_out_data\\\[[0-9]+\\\]}]
    # synthesis keeps one register for bits 125 and 126, equal in both kinds
    if {[llength $data] != 127} {
        utl::error FLW 832 "port gates: [llength $data] bits of u_output.fab_out_data"
    }
    set ready [[$block findBTerm fab_out_ready] getNet]
    resynthesise $block data $data $ready
    set valid_register [registers $block {^u_output\.out_valid\$}]
    if {[llength $valid_register] != 1} {
        utl::error FLW 833 "port gates: no single u_output.out_valid register"
    }
    set free_gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] u_output.out_free_gate]
    [$free_gate findITerm A] connect [[[lindex $valid_register 0] findITerm QN] getNet]
    [$free_gate findITerm B] connect [buffered_port $block fab_out_ready]
    set free_net [odb::dbNet_create $block u_output.out_free]
    [$free_gate findITerm Y] connect $free_net
    $free_gate setLocation {*}[location [lindex $valid_register 0]]
    $free_gate setPlacementStatus PLACED
    gate_clocks $block data $data $free_net u_output.u_gate_data

    set swept [sweep $block]
    utl::info FLW 834 "port gates: $swept cells that drove nothing removed"
}
