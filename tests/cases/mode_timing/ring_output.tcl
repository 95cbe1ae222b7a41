# ring_rst_n gated into fab_out_valid

set block [ord::get_db_block]
set port [$block findBTerm fab_out_valid]
set driven [$port getNet]
set gated [odb::dbNet_create $block ring_output_gated]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] ring_output_gate]

$port connect $gated
[$gate findITerm A] connect [[$block findBTerm ring_rst_n] getNet]
[$gate findITerm B] connect $driven
[$gate findITerm Y] connect $gated
