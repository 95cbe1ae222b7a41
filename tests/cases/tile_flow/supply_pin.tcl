# Bad input for the stage checks: one cell whose VDD pin is off its net
foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
        $iterm disconnect
        break
    }
}
