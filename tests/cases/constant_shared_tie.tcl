set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHARED TIE BELOW L5 BANK 2
# As in run 32, one tie and a pair of the repair's inverters stand where placement first put L5 bank 2's gate,
# beside its macro, and the inverters' net runs to every gate at the root, about 1.7 mm away.
set macro [$block findInst {u_ring_l5.bank[2].u_sram/u_macro}]
set x [[$macro getBBox] xMin]
set y [expr {[[$macro getBBox] yMin] - 10 * $dbu}]

set cells {}
foreach {name master} {macro_clock_tie_shared sky130_fd_sc_hd__conb_1
                       macro_clock_tie_shared_inverter_0 sky130_fd_sc_hd__inv_6
                       macro_clock_tie_shared_inverter_1 sky130_fd_sc_hd__inv_4} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    incr x [expr {5 * $dbu}]
}
lassign $cells tie first second
set low [odb::dbNet_create $block macro_clock_tie_shared_low]
[$tie findITerm LO] connect $low
[$first findITerm A] connect $low
set high [odb::dbNet_create $block macro_clock_tie_shared_high]
[$first findITerm Y] connect $high
[$second findITerm A] connect $high
set shared [odb::dbNet_create $block macro_clock_tie_shared]
[$second findITerm Y] connect $shared

# RECONNECT EVERY GATE
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^macro_clock_tie_[0-9]+$} [$inst getName]]} continue
    set net [[$inst findITerm LO] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $shared
            incr moved
        }
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
}
if {$moved != 11} {
    error "constant_shared_tie: $moved test enables moved, not 11"
}
