source flow/settings.tcl
set role $::env(VIEW_ROLE)
set corner [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $role]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef [glob $build/kit/*.lef] {
    read_lef $lef
}
read_liberty [dict get [dict create slow $slow_lib typical $typical_lib fast $fast_lib] $role]
foreach lib [glob $build/kit/*.lib] {
    read_liberty $lib
}
# VIEW_DB names another finished database, such as the SRAM test bypass's.
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/finish/$design.odb"}]

# PARASITICS
# The hand-off's models are written from sign-off's parasitics, which read about 3% heavier on the clock trees than
# this extraction. The timer sees an extraction only once its SPEF is read back.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    extract_parasitics -ext_model_file [dict get $corner_rules $role]
    write_spef $views/$design.$corner.spef
    read_spef $views/$design.$corner.spef
}

# CONSTRAINTS
# The copy has no set_driving_cell, which would count the slow library's driver into every arc of the model.
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $views/func_undriven.sdc

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}__$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    write_sdc -map_hpins $views/$design.func.sdc

    # Reading a named mode clears the unnamed one, so the test modes' constraints come after func is written.
    read_sdc -mode shift constraints/shift.sdc
    write_sdc -mode shift -map_hpins $views/$design.shift.sdc
    read_sdc -mode capture constraints/capture.sdc
    write_sdc -mode capture -map_hpins $views/$design.capture.sdc
}
