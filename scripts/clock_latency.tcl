source scripts/timing_setup.tcl

# LATENCY AT EVERY SINK
# A sink is any register, latch or macro clock pin that the clock reaches in this mode. Its latency is the latest
# arrival of the clock's rising source edge at the pin, derates included, and the skew of a clock is the spread of
# these latencies over its sinks.
puts [format "%-10s %6s %6s %8s %8s %8s %8s %8s %8s" clock sinks macros min_ns mean_ns max_ns skew_ns limit_ns skew_lim]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
    fail "no clock in mode $mode"
}
foreach clock $clocks {
    set pins [all_registers -clock_pins -clock $clock]
    if {![llength $pins]} {
        fail "$clock reaches no register"
        continue
    }
    set latest {}
    set earliest {}
    set total 0.0
    set macros 0
    set static 0
    foreach pin $pins {
        set latency [get_property $pin arrival_max_rise]
        # The rings' port 1 clock pins are tied low, and in both test modes every macro's clock gate is held shut, so
        # the clock never arrives there.
        set cell [get_cells -of_objects $pin]
        if {[string equal -nocase $latency -inf] && [get_property $cell is_memory] && ($mode in {shift capture}
                || ([get_property $pin lib_pin_name] eq "clk1" && [string match *_32x512_* [get_property $cell ref_name]]))} {
            incr static
            continue
        }
        if {![string is double -strict $latency] || [string equal -nocase $latency -inf]} {
            fail "$clock has no arrival at [get_full_name $pin]"
            continue
        }
        if {$latest eq "" || $latency > [lindex $latest 0]} {
            set latest [list $latency [get_full_name $pin]]
        }
        if {$earliest eq "" || $latency < [lindex $earliest 0]} {
            set earliest [list $latency [get_full_name $pin]]
        }
        set total [expr {$total + $latency}]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            incr macros
        }
    }
    if {$latest eq ""} continue
    lassign $latest max_latency max_pin
    lassign $earliest min_latency min_pin
    set skew [expr {$max_latency - $min_latency}]
    if {![dict exists $insertion_limit $clock]} {
        fail "$clock has no insertion limit"
        continue
    }
    set limit [dict get $insertion_limit $clock]
    set clocked [expr {[llength $pins] - $static}]
    puts [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.2f %8.2f" $clock $clocked $macros \
        $min_latency [expr {$total / $clocked}] $max_latency $skew $limit $skew_limit]
    if {$static} {
        puts "  static  $static macro clock pins see no clock"
    }
    puts "  latest  $max_pin"
    puts "  earliest $min_pin"
    if {!$tree_built} continue
    if {$max_latency > $limit} {
        fail [format "%s insertion delay %.3f ns at %s is over the limit of %.2f ns" $clock $max_latency $max_pin $limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.3f ns (%s to %s) is over the limit of %.2f ns" $clock $skew $min_pin $max_pin $skew_limit]
    }
}

# MACRO CLOCK PINS
# In function mode port 0 of every macro and port 1 of each context RAM must see core_clk through its clock gate.
if {$mode eq "func"} {
    set macro_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set ports {clk0}
        if {[string match *_32x256_* [[$inst getMaster] getName]]} {
            lappend ports clk1
        }
        foreach port $ports {
            set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == $port"]
            set latency [get_property $pin arrival_max_rise]
            if {![string is double -strict $latency] || [string equal -nocase $latency -inf]} {
                fail "core_clk does not reach macro clock pin [get_full_name $pin]"
            }
            incr macro_pins
        }
    }
    puts "macro clock pins in use $macro_pins"
    if {$macro_pins != 11} {
        fail "$macro_pins macro clock pins in use, not 11"
    }
}

# RESULT-STREAM WINDOW
# The result stream's neighbours see their own trees at 3.0 to 3.5 ns at ss_100C_1v60, so in function mode at that
# corner every register that launches res_valid, res_last or res_data, or captures res_ready, sees core_clk inside the
# window. The registers are found through the ports, as the clock tree stage finds them.
if {$mode eq "func" && $corner eq $result_window_corner} {
    set result_pins {}
    foreach pin [concat [get_fanin -to [get_ports {res_valid res_last res_data[*]}] -startpoints_only -flat] \
            [get_fanout -from [get_ports res_ready] -endpoints_only -flat]] {
        if {[catch {get_cells -of_objects $pin} inst]} continue
        lappend result_pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock"]
    }
    set result_pins [lsort -unique [lmap pin $result_pins { get_full_name $pin }]]
    lassign $result_window low high
    if {[llength $result_pins] < $result_registers_min} {
        fail "[llength $result_pins] result-stream registers found, not at least $result_registers_min"
    } else {
        set early {}
        set late {}
        foreach pin $result_pins {
            set latency [get_property [get_pins $pin] arrival_max_rise]
            if {![string is double -strict $latency]} {
                fail "core_clk has no arrival at result-stream register $pin"
                continue
            }
            if {$early eq "" || $latency < [lindex $early 0]} {
                set early [list $latency $pin]
            }
            if {$late eq "" || $latency > [lindex $late 0]} {
                set late [list $latency $pin]
            }
            if {$tree_built && ($latency < $low || $latency > $high)} {
                fail [format "result-stream register %s sees core_clk at %.3f ns, outside %.2f to %.2f ns" $pin $latency $low $high]
            }
        }
        if {$early ne ""} {
            puts [format "result-stream registers %d, core_clk %.3f to %.3f ns, window %.2f to %.2f ns" \
                [llength $result_pins] [lindex $early 0] [lindex $late 0] $low $high]
            puts "  earliest [lindex $early 1]"
            puts "  latest   [lindex $late 1]"
        }
    }
}

# VERDICT
if {!$tree_built} {
    puts "CLOCKS NOT MEASURED: mode $mode, corner $corner, the database has no clock tree"
    exit 1
}
if {$failures} {
    puts "CLOCKS FAIL: mode $mode, corner $corner, $failures violations"
    exit 1
}
puts "CLOCKS PASS: mode $mode, corner $corner"
