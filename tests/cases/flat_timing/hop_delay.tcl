# Two nanoseconds more on one record wire from tile(0,0) to tile(0,1)
set port [get_pins {g_row[0].g_col[0].u_tile/rec_out_data[5]}]
set driver ""
set loads {}
set iterator [$port connected_pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  if {[$pin is_hierarchical]} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    lappend loads $pin
  }
}
$iterator finish
foreach load $loads {
  set_assigned_delay -net -max -from $driver -to $load 2000
}
