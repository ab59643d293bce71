source scripts/timing_setup.tcl

# POINTER BITS
# Each bit's arrival at its first synchronizer stage is taken from the launch clock's source edge, so it holds the
# launch clock latency, the clock-to-output delay and the wire. That same figure is the bit's launch-to-capture
# delay. The spread is the difference between the latest and the earliest bit of one pointer. All times are the
# latest arrivals at this corner, derates included.
#
# The four first stages of a pointer need not share a branch of the capture tree, so each arrival is also taken
# less the capture clock's latest arrival at the stage's CLK pin. The spread of these capture-referred figures is
# held to the same limit.
set pointers {
    "L1 write" u_l1_fifo*u_wr_gray_sync?*u_stage0/D
    "L1 read"  u_l1_fifo*u_rd_gray_sync?*u_stage0/D
    "L5 write" u_l5_fifo*u_wr_gray_sync?*u_stage0/D
    "L5 read"  u_l5_fifo*u_rd_gray_sync?*u_stage0/D
}
puts [format "%-9s %-42s %10s %9s %10s %10s %11s %7s" pointer launch latency_ns path_ns arrival_ns capture_ns referred_ns cells]
foreach {pointer pattern} $pointers {
    set sinks [lsort -dictionary [lmap pin [get_pins -quiet $pattern] { get_full_name $pin }]]
    if {[llength $sinks] != 4} {
        fail "$pointer pointer has [llength $sinks] first synchronizer stages, not 4"
        continue
    }
    set arrivals {}
    set referred {}
    foreach sink $sinks {
        set starts [get_fanin -to [get_pins $sink] -startpoints_only -flat]
        if {[llength $starts] != 1 || ![get_property [lindex $starts 0] is_register_clock]} {
            fail "$pointer pointer bit at $sink is fed by [llength $starts] startpoints, not one register"
            continue
        }
        set capture_pins [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $sink]] -filter "is_register_clock"]
        if {[llength $capture_pins] != 1} {
            fail "$pointer pointer bit at $sink has [llength $capture_pins] register clock pins, not one"
            continue
        }
        set clock_pin [lindex $starts 0]
        set latency [expr {$tree_built ? [get_property $clock_pin arrival_max_rise] : 0.0}]
        set capture [expr {$tree_built ? [get_property [lindex $capture_pins 0] arrival_max_rise] : 0.0}]
        set arrival [get_property [get_pins $sink] arrival_max]
        set cells [llength [lsort -unique [lmap pin [get_fanin -to [get_pins $sink] -flat] { get_full_name [get_cells -of_objects $pin] }]]]
        puts [format "%-9s %-42s %10.3f %9.3f %10.3f %10.3f %11.3f %7d" $pointer [get_full_name [get_cells -of_objects $clock_pin]] \
            $latency [expr {$arrival - $latency}] $arrival $capture [expr {$arrival - $capture}] [expr {$cells - 2}]]
        lappend arrivals [list $arrival $sink]
        lappend referred [list [expr {$arrival - $capture}] $sink]
        if {$tree_built && $arrival > $gray_delay_limit} {
            fail [format "%s pointer launch to capture %.3f ns at %s is over the limit of %.2f ns" $pointer $arrival $sink $gray_delay_limit]
        }
    }
    if {[llength $arrivals] < 2} continue

    # Launch-referred spread and delay
    set arrivals [lsort -real -index 0 $arrivals]
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "%-9s spread %.3f ns (limit %.2f), launch to capture at most %.3f ns (limit %.2f)" $pointer $spread \
        $gray_spread_limit [lindex $arrivals end 0] $gray_delay_limit]
    if {$tree_built && $spread > $gray_spread_limit} {
        fail [format "%s pointer spread %.3f ns (%s to %s) is over the limit of %.2f ns" $pointer $spread \
            [lindex $arrivals 0 1] [lindex $arrivals end 1] $gray_spread_limit]
    }

    # Capture-referred spread
    set referred [lsort -real -index 0 $referred]
    set spread [expr {[lindex $referred end 0] - [lindex $referred 0 0]}]
    puts [format "%-9s capture-referred spread %.3f ns (limit %.2f)" $pointer $spread $gray_spread_limit]
    if {$tree_built && $spread > $gray_spread_limit} {
        fail [format "%s pointer capture-referred spread %.3f ns (%s to %s) is over the limit of %.2f ns" $pointer $spread \
            [lindex $referred 0 1] [lindex $referred end 1] $gray_spread_limit]
    }
}

# VERDICT
if {!$tree_built} {
    puts "GRAY NOT MEASURED: mode $mode, corner $corner, the database has no clock tree, so the launch latency is missing"
    exit 1
}
if {$failures} {
    puts "GRAY FAIL: mode $mode, corner $corner, $failures violations"
    exit 1
}
puts "GRAY PASS: mode $mode, corner $corner"
