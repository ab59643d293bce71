source scripts/timing_setup.tcl

# GATE ENABLES
# Every integrated clock gate latches its enable while the clock is low, so the enable meets setup and hold at the
# gate's rising clock edge like a flop's data pin.
set enable_pins [get_pins -quiet -hierarchical */GATE -filter "lib_pin_name == GATE"]
set gates [llength $enable_pins]
if {!$gates} {
    fail "no clock gate enable found"
}
puts "clock gates $gates"
foreach {check property} {setup slack_max hold slack_min} {
    set worst {}
    set constant 0
    foreach pin $enable_pins {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack]} {
            fail "$check of [get_full_name $pin] is not timed"
            continue
        }
        # In both test modes scan_mode holds every select, and so every macro gate's enable, low.
        if {[string equal -nocase $slack inf]} {
            incr constant
            continue
        }
        lappend worst [list $slack [get_full_name $pin]]
    }
    if {$constant} {
        puts "$check: $constant enables held constant, with no path to time"
        if {$mode ni {shift capture}} {
            fail "$constant clock gate enables have no $check path in mode $mode"
        }
    }
    set worst [lsort -real -index 0 $worst]
    foreach item [lrange $worst 0 2] {
        lassign $item slack pin
        puts [format "%-5s slack %7.3f ns  %s" $check $slack $pin]
        if {$slack < $gating_slack_min} {
            fail [format "clock gate enable %s %s slack %.3f ns is under %.2f ns" $pin $check $slack $gating_slack_min]
        }
    }
    if {[llength $worst]} {
        set path_delay [expr {$check eq "setup" ? "max" : "min"}]
        report_checks -path_delay $path_delay -to [get_pins [lindex $worst 0 1]] -format full -digits 3
    }
}

# VERDICT
if {!$tree_built} {
    puts "GATING TIMING NOT MEASURED: mode $mode, corner $corner, the database has no clock tree"
    exit 1
}
if {$failures} {
    puts "GATING TIMING FAIL: mode $mode, corner $corner, $failures violations"
    exit 1
}
puts "GATING TIMING PASS: mode $mode, corner $corner"
