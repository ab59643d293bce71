source flow/settings.tcl
read_timed_stage route
run_hook eco
set_thread_count $route_threads

# EXTRACTED TIMING
extract_parasitics -for_timing
report_scenes $build/eco/before.txt "extracted parasitics, before the ECO"

# REPAIR
# Setup, hold and slew misses left on the extracted wires are repaired in an incremental round, and only the nets
# that it touched are routed again. A second round below takes what the new routes leave.
global_route -start_incremental
source flow/bypass.tcl
source flow/held_nets.tcl
set held_bound [expr {0.75 * (1.0 - $slew_margin / 100.0)}]   ;# set_max_transition of the constraints, less the margin
bypass_mend_held $held_bound
# Sign-off read one SRAM dout pin 4.6% over its capacitance limit where this repair had met it, hence a 10% margin.
repair_design -case_ports -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
repair_capture_hold eco

# TEST CONTROL TREES
# scan_en and scan_mode are held by case analysis in both modes, so the repairs above see no slew on their trees,
# which were built on placement estimates. Their case analysis is lifted while they are repaired on the extracted
# wires, with buffers only, since their cells are kept, and the constraints are then read again. The repair reads
# the wires that this stage then routes again, and in one build a scan_en net that met the 15% margin here came out
# of the new routes at 0.655 ns, over the constant net check's 0.6375 ns, so these trees get a 25% margin.
set tree_slew_margin 25
foreach {mode sdc} $mode_sdc {
    foreach role {slow fast} {
        set_mode ${mode}_$role
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
}
set_mode func_slow
repair_design -case_ports -slew_margin $tree_slew_margin
read_modes {slow fast}

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
global_route -end_incremental

# The router's own antenna cure works to the rules' limits, and the sign-off check read six of its nets over them
# by up to 5%, so the new routes get the margin of the route stage first.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies

detailed_route -output_drc $build/eco/drc.rpt -verbose 1

# SECOND ROUND
# The buffers of the round above are judged before they are legalized and routed, and one of them came out of this
# stage driving a net at 0.90 ns against the 0.75 ns limit, with 0.81 ns at the macro pin behind it. The new routes are
# extracted and a second round, with the same margins, mends slew and capacitance misses and routes its nets again.
extract_parasitics -for_timing
global_route -start_incremental
bypass_mend_held $held_bound
repair_design -case_ports -slew_margin $slew_margin -cap_margin 10
detailed_placement
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies
detailed_route -output_drc $build/eco/drc.rpt -verbose 1
save_stage eco

# REPORTS
check_antennas
extract_parasitics -for_timing
report_scenes $build/eco/report.txt "extracted parasitics, after the ECO"
report_insertion $build/eco/insertion.txt
report_checks -path_delay max -group_path_count 5 -scene func_slow > $build/eco/setup.txt
report_checks -path_delay min -group_path_count 5 -scene func_fast > $build/eco/hold.txt
report_clock_skew -scenes func_slow > $build/eco/skew.txt
report_clock_skew -scenes shift_slow >> $build/eco/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco/electrical.txt
report_design_area

# CONSTANT NETS
source flow/constant_nets.tcl
