# Bend registers free for repair and legalization

source [file join [file dirname [info script]] ../common/supply_connect.tcl]

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_bend[./]} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 975 "bend: $released registers released after global placement"
