set block [ord::get_db_block]
# A case that sources this file may name another register in delay_sink.
if {![info exists delay_sink]} {
    set delay_sink u_host.u_done_sync.u_stage1
}
set sink [[$block findInst $delay_sink] findITerm CLK]
set net [$sink getNet]
$sink disconnect
lassign [[$sink getInst] getLocation] x y
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach index {0 1 2} {
    set cell [odb::dbInst_create $block $master branch_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block branch_delay_net_$index]
    [$cell findITerm X] connect $net
}
$sink connect $net
