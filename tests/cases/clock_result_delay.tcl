# Three delay gates ahead of the res_valid register's clock pin take it past the result-stream window's upper end.
set block [ord::get_db_block]
set sink [[$block findInst {u_result/res_valid$_DFF_PN0_}] findITerm CLK]
set net [$sink getNet]
$sink disconnect
lassign [[$sink getInst] getLocation] x y
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach index {0 1 2} {
    set cell [odb::dbInst_create $block $master result_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block result_delay_net_$index]
    [$cell findITerm X] connect $net
}
$sink connect $net
