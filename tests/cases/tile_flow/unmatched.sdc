# Bad input for the stage checks: a port name with a typo matches nothing
source [file join [file dirname [info script]] ../../../constraints/tile.sdc]
set_input_delay -clock clk -max 480 [get_ports {rec_in_date[*]}]
