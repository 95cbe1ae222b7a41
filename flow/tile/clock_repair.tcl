# Timing repair on the built tree

# The port budgets count from the mean clock arrival at the registers,
# which the SDC measures only once the tree is built, so it is read again.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
unset_case_analysis [get_ports scan_en]

# scan_en is constant in func mode and only switches in shift mode, at
# 10 ns. Its 480 ps budget at the func period cannot reach the clock
# gates, which sit ahead of the tree, so its setup is left to sign-off's
# shift mode and only its hold is repaired here.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
source [file join [file dirname [info script]] figures.tcl]
repair_timing_helper

detailed_placement
check_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] figures.tcl]
