# Bad input for the stage checks: a macro that hangs over the core's edge
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
set block [ord::get_db_block]
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] bad_macro]
$macro setLocation [expr {[[$block getCoreArea] xMax] - 5000}] [[$block getCoreArea] yMin]
$macro setPlacementStatus FIRM
