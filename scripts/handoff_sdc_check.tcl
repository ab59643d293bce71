source flow/settings.tcl
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set kind $::env(SDC_KIND)
set sdc_file $::env(SDC_FILE)
set tolerance 0.005

proc stop {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

set inputs {SDC_DB SDC_SPEF SDC_FILE}
if {$kind eq "handoff"} {
    lappend inputs SDC_REFERENCE
} elseif {$kind ne "committed"} {
    stop "SDC_KIND is $kind, not handoff or committed"
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] does not exist"
    }
}

# NO SIGN-OFF INSTALLATION
# The hand-off file must stand alone. Its text is searched first, and a source of anything under /opt/signoff
# stops the session in case the text check misses an indirect one.
if {$kind eq "handoff"} {
    set stream [open $sdc_file]
    set lines [split [read $stream] \n]
    close $stream
    set signoff_words {^\s*source\M|at_mean_arrival|mean_clock_arrival|/opt/signoff|clock_tree_built|SIGNOFF_ROLE}
    foreach line $lines {
        if {[regexp $signoff_words $line]} {
            stop "$sdc_file still holds '[string trim $line]'"
        }
    }
    rename source source_file
    proc source {args} {
        if {[string match /opt/signoff* [file normalize [lindex $args end]]]} {
            stop "[lindex $args end] was sourced"
        }
        uplevel 1 [list source_file {*}$args]
    }
}

# VIEWS
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
    stop "no views for corner $corner"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef [glob $build/kit/*.lef] {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $build/kit/*.lib] {
    read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# The committed file is read as sign-off reads it. The hand-off file gets nothing besides.
if {$kind eq "committed"} {
    set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
    set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc_file} message]} {
    stop "$sdc_file: $message"
}
if {$kind eq "committed"} {
    set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        stop "$sdc_file leaves [get_name $clock] ideal"
    }
}

# Once the constraints have asked for a clock arrival the timer keeps each net's reduced model, so the parasitics
# are read again, as sign-off does.
read_spef $::env(SDC_SPEF)

# FIGURES
proc worst {side args} {
    set worst none
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set figures [dict create setup [worst max] hold [worst min]]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    dict set figures "setup from $name" [worst max -from $port]
    dict set figures "hold from $name" [worst min -from $port]
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set figures "setup to $name" [worst max -to $port]
    dict set figures "hold to $name" [worst min -to $port]
}
set record [open $::env(SDC_FIGURES) w]
dict for {figure slack} $figures {
    puts $record "$figure\t$slack"
}
close $record
puts [format "%s %s %s: worst setup %.4f ns, hold %.4f ns" $kind $mode $corner [dict get $figures setup] \
    [dict get $figures hold]]
if {$kind eq "committed"} {
    exit 0
}

# AGAINST THE COMMITTED CONSTRAINTS
set stream [open $::env(SDC_REFERENCE)]
set reference [dict create]
foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] figure slack
    dict set reference $figure $slack
}
close $stream

set failures 0
set largest 0.0
set largest_figure ""
foreach figure [lsort -unique [concat [dict keys $figures] [dict keys $reference]]] {
    set here [expr {[dict exists $figures $figure] ? [dict get $figures $figure] : "missing"}]
    set there [expr {[dict exists $reference $figure] ? [dict get $reference $figure] : "missing"}]
    if {$here eq "none" && $there eq "none"} continue
    if {![string is double -strict $here] || ![string is double -strict $there]} {
        puts "FAIL $figure: $here here, $there with the committed constraints"
        incr failures
        continue
    }
    set difference [expr {abs($here - $there)}]
    if {$difference > $largest} {
        set largest $difference
        set largest_figure $figure
    }
    if {$difference > $tolerance} {
        puts [format "FAIL %s: %.4f ns, %.4f ns with the committed constraints" $figure $here $there]
        incr failures
    }
}
puts [format "largest difference %.1f ps%s over %d figures" [expr {$largest * 1000}] \
    [expr {$largest_figure eq "" ? "" : " ($largest_figure)"}] [dict size $figures]]
if {$failures} {
    stop "$failures figures of [file tail $sdc_file] differ from the committed constraints by more than\
        [expr {$tolerance * 1000}] ps"
}
puts "HANDOFF SDC PASS: [file tail $sdc_file]"
