# 3,000 more buffers in the tile's floorplan, about 2.5% of its core
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $floorplan_block $master crowd_$index
}
