set report_tag INTERFACES
source scripts/timing_setup.tcl

# MACRO PINS
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend macro_clock_pins $pin
    }
}
set macro_data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend macro_data_pins $pin
    }
}
if {![llength $macro_clock_pins] || ![llength $macro_data_pins]} {
    puts "INTERFACES FAIL: mode $mode, corner $corner, no SRAM macro pins found"
    exit 1
}

# GROUPS
# The sign-off keeps only the worst path of each endpoint, so the inputs are searched from the ports here.
set groups [list \
    l1_in     [list -from [get_ports {l1_data[*] l1_epoch}]] \
    l5_in     [list -from [get_ports {l5_data[*] l5_epoch}]] \
    result_in [list -from [get_ports res_ready]] \
    host_in   [list -from [get_ports {host_req host_we host_addr[*] host_wdata[*]}]] \
    scan_in   [list -from [get_ports {scan_in[*]}]] \
    reset_in  [list -from [get_ports {core_rst_n l1_rst_n l5_rst_n host_rst_n}]] \
    sram_in   [list -to $macro_data_pins] \
    sram_out  [list -from $macro_clock_pins]]

proc worst_path {check options} {
    set delay [dict get {setup max hold min} $check]
    set worst ""
    foreach end [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# WORST SLACK
foreach check {setup hold} {
    foreach {group options} $groups {
        set path [worst_path $check $options]
        if {$path eq ""} {
            puts "slack $group $check none"
            continue
        }
        puts [format "slack %s %s %.3f %s to %s" $group $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# SRAM READ ARC
# The macros' typical view is scaled by the corner's derate from the constraints. The read arc on the worst path
# out of a macro is its first point less the falling clock edge at the macro's clock pin of the same port, because
# the macros launch read data from the falling edge.
if {![info exists sram_late] || ![info exists sram_early]} {
    puts "INTERFACES FAIL: the constraints of mode $mode set no SRAM derates"
    exit 1
}
foreach {check derate} [list setup $sram_late hold $sram_early] {
    set path [worst_path $check [list -from $macro_clock_pins]]
    # In both test modes scan_mode holds every macro's clock gate shut, so no path leaves a macro.
    if {$path eq "" && $mode in {shift capture}} {
        puts "sram read $check none: no macro is clocked in mode $mode"
        continue
    }
    if {$path eq ""} {
        puts "INTERFACES FAIL: no $check path out of the macros"
        exit 1
    }
    set first [lindex [get_property $path points] 0]
    set name [get_full_name [get_property $first pin]]
    if {![regexp {^(.*)/dout([01])\[\d+\]$} $name -> macro port]} {
        puts "INTERFACES FAIL: the worst $check path out of the macros starts at $name, not at a read data pin"
        exit 1
    }
    set edge [dict get {setup arrival_max_fall hold arrival_min_fall} $check]
    set clock_edge [get_property [get_pins $macro/clk$port] $edge]
    set arc [expr {[get_property $first arrival] - $clock_edge}]
    puts [format "sram read %s slack %.3f arc %.3f derate %.2f at %s" $check [get_property $path slack] $arc \
        $derate $name]
}

puts "INTERFACES MEASURED: mode $mode, corner $corner"
