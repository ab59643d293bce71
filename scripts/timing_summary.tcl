set report_tag SUMMARY
source scripts/timing_setup.tcl

# ANNOTATION
# A SPEF of another layout reads with warnings only and leaves most drivers unannotated. The tie cells and
# unconnected outputs of this layout leave under 1% of the net count, so more than 2% means the wrong file.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "SUMMARY FAIL: no annotation count in: $annotation"
    exit 1
}
set nets [llength [get_nets *]]
puts "parasitics leave $unannotated drivers unannotated, against $nets nets"
if {$unannotated > 0.02 * $nets} {
    puts "SUMMARY FAIL: mode $mode, corner $corner, $unannotated drivers have no parasitics in $::env(CHECK_SPEF), against $nets nets"
    exit 1
}

# PIN SETS
# Macro pins are kept apart from the registers' so that the SRAM paths form groups of their own.
proc split_by_macro {pins} {
    set registers {}
    set macros {}
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set macro_clock_pins {}
set macro_data_pins {}
foreach clock $clocks {
    lassign [split_by_macro [all_registers -clock_pins -clock $clock]] register_clock_pins($clock) macros
    lappend macro_clock_pins {*}$macros
    lassign [split_by_macro [all_registers -data_pins -clock $clock]] register_data_pins($clock) macros
    lappend macro_data_pins {*}$macros
    set all_clock_pins($clock) [concat $register_clock_pins($clock) $macros]
    set all_data_pins($clock) [all_registers -data_pins -clock $clock]
}

# GROUPS
# Each group is a pair of -from and -to options. A path can fall in two groups (an input into a macro, say), and
# each group is measured on its own.
set groups [list "all paths" {}]
foreach clock $clocks {
    lappend groups "register to register, $clock" [list -from $register_clock_pins($clock) -to $register_data_pins($clock)]
}
lappend groups "inputs" [list -from [all_inputs -no_clocks]]
lappend groups "outputs" [list -to [all_outputs]]
lappend groups "into SRAM macros" [list -to $macro_data_pins]
lappend groups "out of SRAM macros" [list -from $macro_clock_pins]
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch ne $capture} {
            lappend crossings "$launch to $capture" [list -from $all_clock_pins($launch) -to $all_data_pins($capture)]
        }
    }
}

# MEASURE
# The worst path comes from one path per path group of the timer, and the total from the worst path of every
# endpoint with negative slack. Setup takes the late checks (recovery and set_max_delay too), hold the early ones.
proc measure {check group options} {
    foreach {option pins} $options {
        if {![llength $pins]} {
            return "no pins for $option"
        }
    }
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "no constrained path"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }

    set negative [dict create]
    foreach end [find_timing_paths -path_delay $delay {*}$options -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        if {$slack < 0.0 && (![dict exists $negative $pin] || $slack < [dict get $negative $pin])} {
            dict set negative $pin $slack
        }
    }
    set total 0.0
    foreach slack [dict values $negative] {
        set total [expr {$total + $slack}]
    }

    puts [list group $check $group [format %.3f [get_property $worst slack]] [format %.3f $total] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    return ""
}

set unmeasured 0
foreach check {setup hold} {
    foreach {group options} $groups {
        set reason [measure $check $group $options]
        if {$reason ne ""} {
            puts [list group $check $group "not measured" $reason]
            incr unmeasured
        }
    }

    # Pairs of clocks with no path between them are left out, and said so once.
    if {[llength $clocks] < 2} {
        puts [list group $check "clock-domain crossings" "not measured" "the mode has one clock, $clocks"]
        incr unmeasured
        continue
    }
    set found 0
    foreach {group options} $crossings {
        if {[measure $check $group $options] eq ""} {
            incr found
        }
    }
    if {!$found} {
        puts [list group $check "clock-domain crossings" "not measured" "no constrained path between clocks"]
        incr unmeasured
    }
}

puts "SUMMARY DONE: mode $mode, corner $corner, $unmeasured groups not measured"
