source flow/settings.tcl
read_timed_stage cts
run_hook route
set_thread_count $route_threads

# GLOBAL ROUTE
# The adjustments are set only here, because the placer reads them too and would inflate its cells.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1
with_output_to_variable routed {
    global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/route/congestion.rpt -verbose
}
puts $routed
if {[regexp {exceed the adjusted capacity by (\d+) tracks} $routed -> overflow] && $overflow > 0} {
    error "route: global routing left an overflow of $overflow tracks"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes $build/route/global.txt "global route parasitics, before repair"
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
repair_capture_hold route
detailed_placement
global_route -end_incremental

# ANTENNAS
# The SRAM LEF copies state an antenna gate area, so nets into the macros are protected here too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -verbose 1
save_stage route

# REPORTS
# Extraction drops the router's patches, so it runs only after the database is written.
check_antennas
extract_parasitics -for_timing
report_scenes $build/route/report.txt "extracted parasitics"
report_checks -path_delay max -group_path_count 5 -scene func_slow > $build/route/setup.txt
report_checks -path_delay min -group_path_count 5 -scene func_fast > $build/route/hold.txt
report_design_area
