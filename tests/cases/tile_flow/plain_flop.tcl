# Bad input for the floorplan checks: a plain flop among the scan flops
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] plain_flop
