# Supply pins on M6 only

# pdngen also turns the ends of the M1 and M2 rails at the west and east
# edges into pin shapes. The cluster joins the tile through M6 alone, so
# those shapes are removed and the rails stay as plain wires.
set block [ord::get_db_block]
set removed 0
foreach supply {VDD VSS} {
    foreach pin [[$block findBTerm $supply] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} {
                odb::dbBox_destroy $box
                incr removed
            }
        }
        if {[llength [$pin getBoxes]] == 0} {
            odb::dbBPin_destroy $pin
        }
    }
}
utl::info FLW 951 "supply pins: removed $removed shapes below M6"
