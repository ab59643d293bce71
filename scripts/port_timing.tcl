source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUT)
set model [expr {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""}]

# VIEWS
# The SRAMs have a typical view only, and the constraints derate them by the role of the corner.
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
    error "no views for corner $corner"
}
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach lef [glob $build/kit/*.lef] {
    read_lef $lef
}
foreach lib [glob $build/kit/*.lib] {
    read_liberty $lib
}
if {$model} {
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_WRAPPER)
    link_design $::env(VIEW_TOP)
    set session model
    set origin [file tail $::env(VIEW_LIB)]
} else {
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_db $::env(VIEW_DB)
    read_spef $::env(VIEW_SPEF)
    set session flat
    set origin "[file tail $::env(VIEW_DB)] with [file tail $::env(VIEW_SPEF)]"
}

# CONSTRAINTS
# Both sessions read the SDC that the views were written from, without drivers. Ports count from the ideal clock
# edge at the pin, with no delay outside and no uncertainty, so that every figure below is one a Liberty arc holds.
# The model keeps the SDC's derates, as a top level would. They scale its delay arcs, and its checks already hold
# the block's own derated paths.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set groups {
    l1     l1_clk   {l1_data[*] l1_epoch}                          {}
    l5     l5_clk   {l5_data[*] l5_epoch}                          {}
    result core_clk {res_ready}                                    {res_valid res_last res_data[*]}
    host   host_clk {host_req host_we host_addr[*] host_wdata[*]} {host_ack host_rdata[*]}
    scan   core_clk {scan_in[*]}                                   {scan_out[*]}
}
foreach {group clock inputs outputs} $groups {
    if {[llength $inputs]} {
        set_input_delay 0 -clock $clock [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay 0 -clock $clock [get_ports $outputs]
    }
}

# PORT FIGURES
# A setup or hold figure is the check's value at the clock pin, as a setup_rising or hold_rising arc holds it. A late
# or early figure is the delay from the rising clock edge at the pin to the output, as a rising_edge arc holds it.
proc worst_path {arguments} {
    set worst ""
    foreach path [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc figure {kind edge port clock} {
    set period [get_property [get_clocks $clock] period]
    switch $kind {
        setup { set path [worst_path [list -${edge}_from $port -path_delay max]] }
        hold { set path [worst_path [list -${edge}_from $port -path_delay min]] }
        late { set path [worst_path [list -${edge}_to $port -path_delay max]] }
        early { set path [worst_path [list -${edge}_to $port -path_delay min]] }
    }
    if {$path eq ""} {
        return [list none "" ""]
    }
    set slack [get_property $path slack]
    set other [get_name [get_property $path [expr {$kind in {setup hold} ? "endpoint_clock" : "startpoint_clock"}]]]
    if {$other ne $clock} {
        return [list "clock $other" "" ""]
    }
    switch $kind {
        setup { set value [expr {$period - $slack}] }
        hold { set value [expr {-$slack}] }
        late { set value [expr {$period - $slack}] }
        early { set value $slack }
    }
    set far [get_property $path [expr {$kind in {setup hold} ? "endpoint" : "startpoint"}]]
    return [list ok [format %.4f $value] [get_full_name $far]]
}

set slews {0.05 0.3}
set file [open $output w]
puts $file "corner,session,group,port,figure,edge,slew,value,status,far_pin"
set count 0
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach {group clock inputs outputs} $groups {
        foreach {kinds patterns} [list {setup hold} $inputs {late early} $outputs] {
            if {![llength $patterns]} continue
            foreach port [get_ports $patterns] {
                foreach kind $kinds {
                    foreach edge {rise fall} {
                        lassign [figure $kind $edge $port $clock] status value far
                        puts $file [join [list $corner $session $group [get_full_name $port] $kind $edge $slew \
                            $value $status $far] ,]
                        incr count
                    }
                }
            }
        }
    }
}
close $file
puts "port timing: $session $origin at $corner, $count figures in $output"
