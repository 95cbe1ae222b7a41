# Bad input for the floorplan checks: 2,000 more cells in the same outline
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set index 0} {$index < 2000} {incr index} {
    odb::dbInst_create $floorplan_block $master crowd_$index
}
