source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# SCAN CLOCK
# The capture cycle between a load and an unload: one scan_clk edge with scan_en low, at the shift's period and
# uncertainty.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST CONTROLS
# Capture mode holds scan_mode high, so every clock mux passes scan_clk, every reset synchronizer's output is held
# inactive and every SRAM clock gate is shut.
set_case_analysis 1 [get_ports scan_mode]
# Capture mode holds scan_en low, so every scan flop loads its functional data on the capture edge.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {res_valid res_last res_data[*] scan_out[*]}]
set_load 0.020 [get_ports {host_ack host_rdata[*]}]
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take the cells' own ratio to the slow and fast corners.
switch $corner_role {
    slow {
        set sram_late 2.0
        set sram_early 0.9
    }
    fast {
        set sram_late 1.1
        set sram_early 0.64
    }
    default {
        set sram_late 1.1
        set sram_early 0.9
    }
}
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay $sram_late $sram_cells
set_timing_derate -early -cell_delay $sram_early $sram_cells

# PORTS
# The tester drives and strobes every port at 40% of the scan_clk period, as in shift mode.
set capture_outside [at_mean_arrival scan_clk]
set capture_inputs [get_ports {l1_data[*] l1_epoch l5_data[*] l5_epoch res_ready host_req host_we host_addr[*] host_wdata[*] scan_in[*]
    core_rst_n l1_rst_n l5_rst_n host_rst_n}]
set_input_delay {*}$capture_outside -min 0.0 $capture_inputs
set_input_delay {*}$capture_outside -max 16.0 $capture_inputs
set capture_outputs [get_ports {res_valid res_last res_data[*] host_ack host_rdata[*] scan_out[*]}]
set_output_delay {*}$capture_outside -min 0.0 $capture_outputs
set_output_delay {*}$capture_outside -max 16.0 $capture_outputs
