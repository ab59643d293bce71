source flow/settings.tcl
read_stage pdn
read_sdc $sdc
bound_gray_pointers
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
run_hook place

# SRAM TEST BYPASS
source flow/bypass.tcl
bypass_record

# GLOBAL PLACEMENT
# Placement's setup repair gives the slack beyond its target for area; the later stages' repairs take none. Global
# placement keeps none of its own buffering, which repair_design and that setup repair then do on the spread cells.
set_opt_config -spend_slack 1
global_placement -density $place_density -random_seed $place_seed -timing_driven -keep_resize_below_overflow 0

# SCAN CHAINS
source flow/stitch.tcl

# REPAIR
# The scan enable reaches every flop, and the fanout limit gives it a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup
set_opt_config -spend_slack 0

# TIE TREES
# The fanout limit also grows buffer trees behind tie cells, and the timer never checks their slews because it holds
# the nets at their values. After routing, such a tree behind the multiplier's constant pipeline bits slewed at
# 0.83 ns against the flow's bound of 0.64 ns. Every tree is replaced by tie cells, each beside at most 16 of its loads.
set block [ord::get_db_block]
set ties [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $tie_cell]
set tree_cells 0
set tie_count 0
foreach tie [lmap item $ties { lindex $item 0 }] {
    set pending [lmap iterm [$tie getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [list [$iterm getNet] [$iterm getMTerm]] : [continue]}
    }]
    set pending [lmap item $pending { list [lindex $item 0] [expr {[[lindex $item 1] getName] eq "HI"}] }]
    set loads {}
    set cells {}
    set nets {}
    set ported 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net value
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        lappend nets $net
        if {[llength [$net getBTerms]]} {
            set ported 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(?:clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                lappend cells $inst
                set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                lappend pending [list [$output getNet] [expr {$value ^ ($kind eq "inv")}]]
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y $value]
            }
        }
    }
    if {![llength $cells] || $ported} continue

    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach inst [concat $cells [list $tie]] {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    incr tree_cells [llength $cells]
    foreach value {0 1} {
        set group_loads [lsearch -all -inline -exact -index 3 $loads $value]
        if {![llength $group_loads]} continue
        foreach group [split_by_location $group_loads 16] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] tie_split_$tie_count]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block tie_split_${tie_count}_out]
            [$inst findITerm [expr {$value ? "HI" : "LO"}]] connect $net
            foreach item $group {
                [lindex $item 0] connect $net
            }
            incr tie_count
        }
    }
}
puts "place: $tree_cells buffers and inverters behind tie cells replaced by $tie_count tie cells"

# BYPASS INPUTS
bypass_attach $bypass_reach $bypass_slew

# DETAILED PLACEMENT
# conb_1 beside some cells breaks the npc.2 rule, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set report $build/place/report.txt
set channel [open $report w]
puts $channel "corner ss_100C_1v60, func mode, placement parasitics, ideal clocks"
puts $channel "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $channel "tns_ns [format %.3f [sta::total_negative_slack -max]]"
set cell_area 0.0
set instances 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr instances
}
set core [[ord::get_db_block] getCoreArea]
puts $channel "instances $instances"
puts $channel "utilization_pct [format %.1f [expr {100 * $cell_area / ([$core dx] / double($dbu) * [$core dy] / $dbu)}]]"
close $channel
report_checks -path_delay max -group_path_count 5 > $build/place/setup.txt
report_design_area

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "place: some endpoints are unconstrained"
}

save_stage place
write_verilog $build/place/$design.v
