source flow/settings.tcl
read_stage floorplan
run_hook scan

# SCAN FLOPS
# Every flop becomes the mux-scan cell of the same function and drive, in the same placement region. The scan data
# pins stay open until the chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} continue
    set master [$db findMaster sky130_fd_sc_hd__s$base]
    if {$master eq "NULL"} {
        error "scan: no scan cell for $name"
    }
    set instance_name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $instance_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

save_stage scan
