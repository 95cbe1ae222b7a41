# Bad input for the stage checks: the lowest VDD rail loses all its vias
set net [[ord::get_db_block] findNet VDD]
set rail ""
foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
            if {$rail eq "" || [$shape yMin] < [$rail yMin]} {
                set rail $shape
            }
        }
    }
}
foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
        if {[$shape isVia] && [$shape yMax] >= [$rail yMin] && [$shape yMin] <= [$rail yMax]} {
            odb::dbSBox_destroy $shape
        }
    }
}
