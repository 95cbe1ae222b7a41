# Constraints that set a clock-path slew limit
set ::env(SDC_FILE) [file join [file dirname [info script]] clock_slew.sdc]
