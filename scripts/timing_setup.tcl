# A report session names its parasitics, since without them the wires would be estimated from placement.
if {[info exists report_tag]} {
    foreach name {CHECK_DB CHECK_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "$report_tag FAIL: $name is not set"
            exit 1
        }
        if {![file readable $::env($name)]} {
            puts "$report_tag FAIL: $name $::env($name) does not exist"
            exit 1
        }
    }
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build $::env(FLOW_BUILD)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failures 0

# LIMITS
source scripts/limits.tcl
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
    source $::env(CHECK_LIMITS)
}

# VIEWS
# The SRAMs have a typical view only, and the constraints derate them by the role of the corner.
switch $corner {
    ss_100C_1v60 { set ::env(SIGNOFF_ROLE) slow }
    tt_025C_1v80 { set ::env(SIGNOFF_ROLE) typical }
    ff_n40C_1v95 { set ::env(SIGNOFF_ROLE) fast }
    default { error "no views for corner $corner" }
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $build/kit/*.lef] {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $build/kit/*.lib] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# A test case may change the database before it is timed.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# CLOCK TREE
# Without a tree one net drives thousands of register clock pins. Such a database is timed with ideal clocks,
# which makes every latency zero by construction, so it can show that the check runs but measures nothing.
set sinks_of_net {}
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict incr sinks_of_net [get_full_name $net]
    }
}
set widest_net ""
set widest 0
dict for {net sinks} $sinks_of_net {
    if {$sinks > $widest} {
        set widest $sinks
        set widest_net $net
    }
}
set tree_built [expr {$widest > 0 && $widest <= 200}]
if {[info exists report_tag] && !$tree_built} {
    puts "$report_tag FAIL: mode $mode, corner $corner, the database has no clock tree"
    exit 1
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from [file tail $::env(CHECK_SPEF)]"
} else {
    # The estimate prices wires as the flow's own stages do, clock nets on their routing layers.
    source flow/settings.tcl
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {[info exists rc_rules]} {
        set_extraction_rules_file $rc_rules
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CONSTRAINTS
# With a tree the port budgets count from the mean register clock arrival, which needs the parasitics first.
set ::clock_tree_built $tree_built
read_sdc constraints/$mode.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

puts "database $::env(CHECK_DB), mode $mode, corner $corner, parasitics $parasitics"
if {$tree_built} {
    puts "clocks propagated through the tree (widest clock net $widest sinks)"
} else {
    puts "NOTE no clock tree: $widest_net drives $widest register clock pins, so clocks are ideal and latencies measure nothing"
}

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
