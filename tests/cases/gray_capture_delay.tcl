set block [ord::get_db_block]
set sink [[$block findInst u_l1_fifo.u_wr_gray_sync1.u_stage0] findITerm CLK]
set net [$sink getNet]
$sink disconnect
lassign [[$sink getInst] getLocation] x y
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach index {0 1 2} {
    set cell [odb::dbInst_create $block $master gray_capture_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block gray_capture_delay_net_$index]
    [$cell findITerm X] connect $net
}
$sink connect $net
