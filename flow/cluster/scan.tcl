# Scan flops after the floorplan

source [file join [file dirname [info script]] ../common/scan.tcl]

scan_swap scan_en

set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$tie_cell/[lindex $::env(TIELO_CELL_AND_PORT) 1]
