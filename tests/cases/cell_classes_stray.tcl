set block [ord::get_db_block]
set stray [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] stray_buffer]
$stray setLocation 0 0
$stray setPlacementStatus PLACED
