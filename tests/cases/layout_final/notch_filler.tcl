# A decap cell placed in the notch
set microns [$block getDbUnitsPerMicron]
set decap [odb::dbInst_create $block [[ord::get_db] findMaster DECAPx4_ASAP7_75t_L] notch_decap]
$decap setLocation [expr {10 * $microns}] [expr {20 * $microns}]
$decap setPlacementStatus PLACED
