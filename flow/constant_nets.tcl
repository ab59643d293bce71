# SESSION
# Sourced by the ECO stage, the database is loaded and extracted. Alone, it reads the ECO database, extracts it and
# applies an optional edit, whose new or changed nets the timer then estimates from placement.
set constant_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$constant_alone} {
    source flow/settings.tcl
    read_timed_stage eco
    extract_parasitics -for_timing
    if {[info exists ::env(CONSTANT_EDIT)] && $::env(CONSTANT_EDIT) ne ""} {
        source $::env(CONSTANT_EDIT)
    }
}
set constant_report $build/eco/constant_nets.txt
if {[info exists ::env(CONSTANT_REPORT)]} {
    set constant_report $::env(CONSTANT_REPORT)
}

# Each scene is named after its mode.
proc timed_modes {} {
    lmap scene [sta::scenes] { $scene name }
}

# Pins whose value the timer holds in every mode.
proc held_pins {pins} {
    foreach mode [timed_modes] {
        set_mode $mode
        set pins [lmap pin $pins { expr {[sta::pin_sim_logic_value $pin] in {0 1} ? $pin : [continue]} }]
    }
    set_mode [lindex [timed_modes] 0]
    return $pins
}

# The timer's own slew and capacitance checks of one net, as {check pin value limit}, each pin at its worst scene.
proc net_checks {net args} {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -net $net -max_count 1000 \
        -digits 4 -no_line_splits {*}$args]
    set checks {}
    set check ""
    foreach line [split $text \n] {
        switch -regexp -matchvar match -- $line {
            {^max slew$} { set check slew }
            {^max capacitance$} { set check capacitance }
            {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} {
                lassign $match -> pin limit value
                lappend checks [list $check $pin $value $limit]
            }
        }
    }
    return $checks
}

# The lowest max_capacitance of a tie output over the libraries read, which the timer skips on a held pin.
set liberty_text {}
foreach file [list $slow_lib $fast_lib] {
    set channel [open $file]
    dict set liberty_text $file [read $channel]
    close $channel
}

proc tie_limit {cell pin} {
    set limit ""
    dict for {file text} $::liberty_text {
        set at [string first "pin (\"$pin\")" $text [string first "cell (\"$cell\")" $text]]
        if {$at < 0 || ![regexp -start $at {max_capacitance : ([0-9.]+)} $text -> value]} {
            error "constant nets: no max_capacitance for $cell/$pin in $file"
        }
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    return $limit
}

# CONSTANT NETS
# The timer holds tie outputs and case-held ports at their values, gives a cell whose input is held no output slew,
# and so leaves every net behind them out of its slew and capacitance checks. In run 32 repair inverters on the macro
# gates' tie net slewed at 1.66 ns at sign-off. A net held in one mode only is checked in the other, and a net with
# no load, such as one left by a repair buffer whose loads were moved, has nothing to check.
set drivers [get_pins -hierarchical * -filter "direction == output"]
foreach port [all_inputs] {
    lappend drivers [sta::get_port_pin $port]
}
set held {}
set nets {}
foreach pin [held_pins $drivers] {
    set net [get_nets -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [llength [get_pins -of_objects $net]]
    if {![get_property $pin is_port]} {
        incr loads -1
    }
    if {!$loads} continue
    lappend held $pin
    dict set nets [get_full_name $net] [list $net $pin]
}
if {![dict size $nets]} {
    error "constant nets: none found, so neither the case analysis nor the tie cells were read"
}

# LIFT CASE ANALYSIS
set case_values {}
foreach mode [timed_modes] {
    set_mode $mode
    foreach port [all_inputs] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend case_values $mode [get_full_name $port] $value
            unset_case_analysis $port
        }
    }
}
set case_ports [lsort -unique [lmap {mode port value} $case_values { set port }]]
set tie_held [held_pins $held]
set ties {}
foreach pin $tie_held {
    set port [get_property $pin liberty_port]
    if {$port ni {"" NULL} && [get_property $port function] in {0 1}} {
        lappend ties $pin
    }
}

# CHECKS
# A slew must stay the flow's slew margin under its limit, because on run 32's database the flow's extraction read
# the pins that failed sign-off 3 to 14% lower than the sign-off command did.
set failures {}
set rows {}
proc add_checks {name kind checks} {
    if {![llength $checks]} {
        lappend ::failures "$name ($kind) got no slew or capacitance check from the timer"
    }
    foreach check $checks {
        lassign $check what pin value limit
        set bound [expr {$what eq "slew" ? $limit * (1.0 - $::slew_margin / 100.0) : $limit}]
        set verdict [expr {$value > $bound ? "over" : "ok"}]
        lappend ::rows [list $name $kind $what $pin $value $limit $bound $verdict]
        if {$verdict eq "over"} {
            set unit [expr {$what eq "slew" ? "ns" : "pF"}]
            lappend ::failures [format "%s (%s): %s %s %.4f %s over %.4f %s" $name $kind $pin $what $value $unit $bound $unit]
        }
    }
}

# An unrouted net is estimated by the timer, but one that got no wire capacitance at all was never timed.
dict for {name entry} $nets {
    lassign $entry net pin
    if {[[sta::sta_to_db_net $net] getWire] eq "NULL" && [get_property $net wire_capacitance] == 0.0} {
        lappend failures "$name has neither a routed wire nor an estimate"
    }
}

# With case analysis lifted, the scan_en and scan_mode trees are timed from the SDC's driving cell.
dict for {name entry} $nets {
    lassign $entry net pin
    if {$pin in $tie_held} continue
    add_checks $name case [net_checks $net]
}

# A tie's own net is timed with the tie in place, as the timer sees it, an ideal source into its wire. That is close
# to the kit's tie, a poly resistor of a few ohms. The tie pin itself has no slew, and its capacitance check is skipped
# by the timer, so it is made here.
foreach pin $ties {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    set checks [lmap check [net_checks $net] { expr {[lindex $check 1] eq [get_full_name $pin] ? [continue] : $check} }]
    add_checks $name tie $checks
    set capacitance 0.0
    foreach scene [sta::scenes] {
        set capacitance [expr {max($capacitance, [$net capacitance $scene max] * 1e12)}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set limit [tie_limit [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    add_checks $name tie [list [list capacitance [get_full_name $pin] $capacitance $limit]]
}

# STAND-IN DRIVERS
# Each tie gives way to the kit's strongest buffer, its output pin centred on the tie's, so that the cells behind it
# are live and see about the edge that the tie's wire delivers. The timer estimates these nets again from placement.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set swaps {}
foreach pin $ties {
    set iterm [sta::sta_to_db_pin $pin]
    set tie [$iterm getInst]
    set net [$iterm getNet]
    set standin [odb::dbInst_create [ord::get_db_block] $master constant_standin_[llength $swaps]]
    set output [$standin findITerm X]
    lassign [$iterm getAvgXY] found tie_x tie_y
    lassign [$output getAvgXY] found standin_x standin_y
    $standin setLocation [expr {$tie_x - $standin_x}] [expr {$tie_y - $standin_y}]
    $standin setPlacementStatus PLACED
    lappend swaps [list $iterm $net $standin [$tie isDoNotTouch] [$net isDoNotTouch]]
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $output connect $net
}

set behind {}
dict for {name entry} $nets {
    lassign $entry net pin
    if {$pin in $tie_held && $pin ni $ties} {
        lappend behind $name
    }
}
set still [held_pins [lmap name $behind { lindex [dict get $nets $name] 1 }]]
foreach name $behind {
    lassign [dict get $nets $name] net pin
    if {$pin in $still} {
        lappend failures "$name is still held constant with the ties replaced, so it was not timed"
    } else {
        add_checks $name tie [net_checks $net]
    }
}

# RESTORE
# The ECO stage goes on with the session, so the ties, the case analysis and the extraction are put back.
if {!$constant_alone} {
    foreach entry $swaps {
        lassign $entry iterm net standin tie_touch net_touch
        [$standin findITerm X] disconnect
        odb::dbInst_destroy $standin
        $iterm connect $net
        [$iterm getInst] setDoNotTouch $tie_touch
        $net setDoNotTouch $net_touch
    }
    foreach {mode port value} $case_values {
        set_mode $mode
        set_case_analysis $value [get_ports $port]
    }
    set_mode [lindex [timed_modes] 0]
    extract_parasitics -for_timing
}

# REPORT
set channel [open $constant_report w]
puts $channel [format "%-50s %-4s %-11s %-60s %9s %9s %9s %s" net kind check pin value limit bound verdict]
foreach row [lsort -index 0 $rows] {
    puts $channel [format "%-50s %-4s %-11s %-60s %9.4f %9.4f %9.4f %s" {*}$row]
}
close $channel

set counts [dict create case 0 tie 0]
dict for {name entry} $nets {
    dict incr counts [expr {[lindex $entry 1] in $tie_held ? "tie" : "case"}]
}
puts "constant nets: [dict get $counts case] behind [join $case_ports {, }], [dict get $counts tie] behind\
[llength $ties] tie outputs, [llength $rows] pins checked"
foreach what {slew capacitance} {
    set worst ""
    foreach row $rows {
        lassign $row name kind check pin value limit bound
        if {$check eq $what && ($worst eq "" || $value / $bound > [lindex $worst 0])} {
            set worst [list [expr {$value / $bound}] $name $pin $value $bound]
        }
    }
    if {$worst ne ""} {
        puts [format "worst %-11s %s at %s %.4f, bound %.4f" $what {*}[lrange $worst 1 end]]
    }
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "CONSTANT NETS FAIL: [llength $failures] faults, listed in $constant_report"
    error "constant nets: [llength $failures] faults"
}
puts "CONSTANT NETS PASS: [dict size $nets] nets within their limits"
