# Bad input for the floorplan checks: a VDD pin shape on M7
set pin [lindex [[$block findBTerm VDD] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
