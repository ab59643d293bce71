source flow/settings.tcl
read_stage pdn
read_sdc $sdc
bound_gray_pointers
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
run_hook place

# GLOBAL PLACEMENT
global_placement -density $place_density -random_seed $place_seed -timing_driven

# SCAN CHAINS
source flow/stitch.tcl

# REPAIR
# The scan enable reaches every flop, and the fanout limit gives it a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup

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
