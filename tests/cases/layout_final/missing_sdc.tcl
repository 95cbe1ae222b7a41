# Constraints that cannot be read
set ::env(SDC_FILE) [file join [file dirname [info script]] missing.sdc]
