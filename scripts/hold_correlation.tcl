set report_tag HOLD_CORRELATION

proc abort {message} {
    puts "HOLD_CORRELATION FAIL: $message"
    exit 1
}

# SIGN-OFF FIGURE
foreach name {HOLD_SIGNOFF_REPORT HOLD_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        abort "$name is not set"
    }
}
if {![file readable $::env(HOLD_SIGNOFF_REPORT)]} {
    abort "HOLD_SIGNOFF_REPORT $::env(HOLD_SIGNOFF_REPORT) does not exist"
}

# The sign-off hold report lists the worst path of each path group, so its least slack is the worst of the mode.
set channel [open $::env(HOLD_SIGNOFF_REPORT)]
set signoff_figure {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack] && ($signoff_figure eq "" || $slack < $signoff_figure)} {
        set signoff_figure $slack
    }
}
close $channel
if {$signoff_figure eq ""} {
    abort "$::env(HOLD_SIGNOFF_REPORT) gives no slack"
}

# DATABASE
# The timing setup reads the library of this corner alone, because with the slow library loaded as well the fast
# corner took slow delays.
source scripts/timing_setup.tcl
source flow/settings.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# PARASITICS
# A SPEF of another design reads with warnings only and leaves most drivers unannotated. The tie cells and
# unconnected outputs leave under 1% of the net count, so more than 2% means the wrong file or a failed extraction.
# A SPEF of an earlier version of this layout stays under that bound, so the sign-off SPEF must also leave no more
# drivers unannotated, wholly or in part, than the extraction of this database does.
proc check_annotation {source} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        abort "mode $::mode, corner $::corner, no annotation count for the $source parasitics in: $annotation"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        set partial 0
    }
    set nets [llength [get_nets *]]
    puts "$source parasitics leave $unannotated drivers unannotated and $partial in part, against $nets nets"
    if {$unannotated > 0.02 * $nets} {
        abort "mode $::mode, corner $::corner, $source parasitics leave $unannotated drivers unannotated, against $nets nets"
    }
    dict set ::annotation $source [list $unannotated $partial]
    if {$source eq "flow" && [dict exists $::annotation signoff]} {
        lassign [dict get $::annotation signoff] signoff_unannotated signoff_partial
        if {$signoff_unannotated > $unannotated || $signoff_partial > $partial} {
            abort "mode $::mode, corner $::corner, the sign-off SPEF does not match this database: it leaves\
                $signoff_unannotated drivers unannotated and $signoff_partial in part, the extraction $unannotated and $partial"
        }
    }
}

proc load_parasitics {source} {
    switch $source {
        signoff { read_spef $::env(CHECK_SPEF) }
        flow { extract_parasitics -ext_model_file [dict get $::corner_rules $::env(SIGNOFF_ROLE)] -for_timing }
        repair { extract_parasitics -ext_model_file $::rc_rules -for_timing }
    }
    check_annotation $source
}

set annotation [dict create]
check_annotation signoff

# ENDPOINTS
# Each path group gives its own worst endpoints, so the overall worst are sorted out of all of them.
proc worst_endpoints {count} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    if {![dict size $worst]} {
        abort "mode $::mode, corner $::corner, no hold path found"
    }
    lmap row [lrange [lsort -real -index 1 [lmap {endpoint slack} $worst { list $endpoint $slack }]] 0 $count-1] {
        lindex $row 0
    }
}

proc endpoint_slack {endpoint} {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
        set object [get_ports -quiet $endpoint]
    }
    if {$object eq ""} {
        abort "mode $::mode, corner $::corner, endpoint $endpoint is not in the design"
    }
    set worst {}
    foreach end [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1] {
        if {![llength $worst] || [get_property $end slack] < [lindex $worst 0]} {
            set worst [list [get_property $end slack] [$end check_role]]
        }
    }
    if {![llength $worst]} {
        abort "mode $::mode, corner $::corner, no hold path ends at $endpoint"
    }
    return $worst
}

# TIMER AGAINST SIGN-OFF
# The session must time the sign-off SPEF as the sign-off command does, or a difference could come from the timer.
set tolerance 0.002
set worst [sta::worst_slack -min]
puts [format "worst hold slack with the sign-off SPEF %.4f ns, in the sign-off report %.4f ns" $worst $signoff_figure]
if {abs($worst - $signoff_figure) > $tolerance} {
    abort [format "mode %s, corner %s, the sign-off SPEF gives a worst hold slack of %.4f ns against %.4f ns in %s" \
        $mode $corner $worst $signoff_figure $::env(HOLD_SIGNOFF_REPORT)]
}

# WORST TEN OF EACH
# flow is the extraction of flow/views.tcl with the rules of the corner, and repair is the one on which the route
# and ECO stages repair hold.
set count 10
set sources {signoff flow repair}
set listed [dict create]
foreach source $sources {
    if {$source ne "signoff"} {
        load_parasitics $source
    }
    foreach endpoint [worst_endpoints $count] {
        dict lappend listed $endpoint $source
    }
}

# SLACK OF EVERY LISTED ENDPOINT
# The sign-off SPEF is read last and over the extractions. That is safe only because it covers every net that they
# cover, which the annotation check holds.
set slacks [dict create]
foreach source [lreverse $sources] {
    if {$source ne "repair"} {
        load_parasitics $source
    }
    dict for {endpoint lists} $listed {
        dict set slacks $endpoint $source [endpoint_slack $endpoint]
    }
}

# TABLE
set rows {}
dict for {endpoint lists} $listed {
    lassign [dict get $slacks $endpoint signoff] signoff role
    set flow [lindex [dict get $slacks $endpoint flow] 0]
    set repair [lindex [dict get $slacks $endpoint repair] 0]
    set marks [join [lmap source $sources { expr {$source in $lists ? [string toupper [string index $source 0]] : ""} }] ""]
    lappend rows [list $endpoint $role $marks $signoff $flow [expr {$signoff - $flow}] $repair [expr {$signoff - $repair}]]
}
set rows [lsort -real -index 3 $rows]

set width [tcl::mathfunc::max 8 {*}[lmap row $rows { string length [lindex $row 0] }]]
set check_width [tcl::mathfunc::max 5 {*}[lmap row $rows { string length [lindex $row 1] }]]
set row_format "%-${width}s  %-${check_width}s  %-4s  %8s  %8s  %8s  %8s  %8s"
set rule [format $row_format [string repeat = $width] [string repeat = $check_width] [string repeat = 4] \
    {*}[lrepeat 5 [string repeat = 8]]]
set lines [list $rule [format $row_format endpoint check ten sign-off flow diff repair diff] $rule]
foreach row $rows {
    lassign $row endpoint role marks signoff flow flow_difference repair repair_difference
    lappend lines [format $row_format $endpoint $role $marks [format %.4f $signoff] [format %.4f $flow] \
        [format %+.4f $flow_difference] [format %.4f $repair] [format %+.4f $repair_difference]]
}
lappend lines $rule

# SUMMARY
# The largest difference is the one of greatest size, given with its sign.
proc largest {rows column} {
    set best [lindex $rows 0]
    foreach row $rows {
        if {abs([lindex $row $column]) > abs([lindex $best $column])} {
            set best $row
        }
    }
    list [lindex $best $column] [lindex $best 0]
}
set summary "$mode: [llength $rows] endpoints"
foreach {source column} {flow 5 repair 7} {
    lassign [largest $rows $column] difference endpoint
    set mean [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row $column }]] / [llength $rows]}]
    append summary [format ", sign-off less %s largest %+.4f ns (%s) mean %+.4f ns" $source $difference $endpoint $mean]
}

# REPORT
set channel [open $::env(HOLD_TABLE) w]
if {[info exists ::env(HOLD_TITLE)] && $::env(HOLD_TITLE) ne ""} {
    set title "Hold slack against sign-off, $::env(HOLD_TITLE)"
    puts $channel "$title\n[string repeat = [string length $title]]\n"
    puts $channel "The database is $::env(CHECK_DB) and the sign-off parasitics are $::env(CHECK_SPEF).\
        Each mode is timed at $corner alone, on the same database and constraints, with three sets of parasitics:\n"
    puts $channel "- sign-off: the SPEF that the sign-off command extracted and timed"
    puts $channel "- flow: extract_parasitics with the rules of the corner in flow/settings.tcl, as flow/views.tcl runs it"
    puts $channel "- repair: extract_parasitics -for_timing with the rules of the timed stages, on which the route and\
        ECO stages repair hold\n"
    puts $channel "The rows of a mode are the ten worst hold and removal endpoints under each set, joined and ordered by\
        sign-off slack. The column ten marks the lists that hold the endpoint (S sign-off, F flow, R repair). Each\
        slack is the worst at its endpoint, in ns. A diff is the sign-off slack less the slack to its left, so a\
        negative diff is margin that only the flow sees. The constraints are read with the sign-off parasitics\
        loaded, so every set uses the same reference pins for the port budgets.\n"
}
set heading "$mode mode"
puts $channel "$heading\n[string repeat - [string length $heading]]\n"
puts $channel [join $lines \n]
puts $channel "\n$summary\n"
close $channel

puts [join $lines \n]
puts "HOLD_CORRELATION SUMMARY $summary"
puts "HOLD_CORRELATION DONE: mode $mode, corner $corner, [llength $rows] endpoints"
