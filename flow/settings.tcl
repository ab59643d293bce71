# COMMON
set design trk
set build $::env(FLOW_BUILD)
set hooks $::env(FLOW_HOOKS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef   ;# as sign-off reads it: the kit LEF gives diode_2 a gate area too, which hides antenna faults
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sdc constraints/func.sdc
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set power_net vccd1
set ground_net vssd1
set signal_layers met1-met4
set clock_layers met3-met4
set sram_antenna_gate_area 0.06
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# FLOORPLAN
set utilization 0.46
set die_aspect 1.5                ;# width over height
set core_margin_x 19.32           ;# 42 sites
set core_margin_y 19.04           ;# 7 rows, puts the south row's pin edge on the 6.9 um grid below
set macro_spacing 60.0
set macro_halo 20.0
set channel_mouth 40.0
set context_east_room 250.0       ;# logic between the context RAMs and the east pins
set context_rise 200.0            ;# context RAMs' port 0 edge above the band's bottom, across from L5 bank 4
set lane_channel 340.0            ;# between L1 bank 0's port 0 edge and bank 1's, for the lane fence and the lane pins
set lane_fence_offset 380.0       ;# lane fence from the core's west edge, at the channel's east end (run 23)
set lane_fence_width 320.0
set lane_fence_height 220.0
set west_pin_span 200.0           ;# lane pins from the band's bottom
set east_pin_span 400.0           ;# result stream and register port pins from the band's bottom
set south_pin_span 200.0          ;# clock, reset and scan pins round the gate's middle
set context_spacing 120.0         ;# vertical routes between the band's halves pass between the context RAMs
set pin_edge_pitch 6.9            ;# SRAM pin edges 0.8 um above a multiple routed cleanly
set pin_edge_offset 0.8
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2

# SCAN
set scan_chains 8
set scan_max_length 1600
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# POWER GRID
set rail_width 0.48
set met4_width 1.6
set met4_pitch 54.28
set met4_offset 13.57
set met5_width 3.2
set met5_pitch 40.8
set met5_offset 20.4
set feed_length_um 10.0

# PLACEMENT
set place_density 0.6             ;# the logic gathers round the gate: 0.45 spread it and slowed the core tree by 0.2 ns (run 23)
set place_seed 1
set max_fanout 24

# STAGE HELPERS
proc read_libraries {} {
    foreach lib [concat $::slow_lib [glob $::build/kit/*.lib]] {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [glob $::build/kit/*.lef] {
        read_lef $lef
    }
    read_libraries
    read_db $::build/$stage/$::design.odb
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::design.odb
    write_def $::build/$stage/$::design.def
}

proc run_hook {name} {
    set file [file join $::hooks $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

# GRAY POINTERS
# The constraints let a lane crossing take 6 ns, and hold repair in shift mode, where both ends share scan_clk, once
# padded one L5 write pointer bit by 1.2 ns (run 16). The flow holds each pointer bit to gray_bound from its launch
# clock pin, setup time of the first stage included, so that the bits of one pointer can differ by no more than
# gray_bound less the setup time and the fastest clock-to-output (about 0.8 ns at ss_100C_1v60).
set gray_bound 2.0
set gray_first_stages {u_l1_fifo.u_*_gray_sync*.u_stage0/D u_l5_fifo.u_*_gray_sync*.u_stage0/D}

proc bound_gray_pointers {} {
    set pins [get_pins $::gray_first_stages]
    if {[llength $pins] != 16} {
        error "gray pointers: [llength $pins] first synchronizer stages found, not 16"
    }
    set_max_delay -ignore_clock_latency $::gray_bound -to $pins
}

# TIMING SCENES
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}
set rc_rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set corner_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# CLOCK TREE
# conb_1 and and2_0 break npc.2 beside some cells (o21ai_0, and3_1, buf_1), so each keeps a site free on either side.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set cts_max_skew 0.3
set cts_max_slew 0.20               ;# at 0.25 ss a register read 161 ps at typical (run 13, limit 150); 0.20 was no slower on estimates (run 12)
# Two-stage buffers and small inverters are slow at ss_100C_1v60: with inverters of sizes 8 and 16 and clkbuf_16
# alone, the core tree's latest arrival on placement estimates fell from 3.050 to 2.917 ns at the same placement (run 20).
set cts_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set result_latency_aim 3.10         ;# earliest result-stream register on placement estimates: the gathered tree read 0.03 ns more after routing (run 23)
set stray_radius 100.0              ;# a core register with stray_company or fewer others this near is moved before the tree
set stray_company 3
set macro_line_cell sky130_fd_sc_hd__clkinv_16
set macro_line_first sky130_fd_sc_hd__clkinv_8
set macro_line_pitch 800.0          ;# longest run of one inverter on a macro clock line
set macro_line_late 0.0             ;# macro clock pins' aim against the core registers' mean arrival at the tree
set macro_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 1.2 sky130_fd_sc_hd__clkdlybuf4s25_1 0.9 sky130_fd_sc_hd__clkdlybuf4s18_1 0.77 sky130_fd_sc_hd__clkbuf_2 0.45 sky130_fd_sc_hd__buf_4 0.35 sky130_fd_sc_hd__buf_8 0.27}   ;# into a line's last inverter, at ss
set feed_root_cell sky130_fd_sc_hd__clkbuf_16
set feed_inverter sky130_fd_sc_hd__clkinv_16
set clock_mux_cell sky130_fd_sc_hd__mux2_8
set feed_pitch 700.0               ;# longest run of one inverter on a scan_clk line
set feed_share_distance 200.0
set feed_delay_share 0.8
set feed_tolerance 0.06
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.78 sky130_fd_sc_hd__clkdlybuf4s25_1 0.44 sky130_fd_sc_hd__clkdlybuf4s18_1 0.32 sky130_fd_sc_hd__clkbuf_2 0.15}
set port_buffer sky130_fd_sc_hd__buf_4
set tie_cell sky130_fd_sc_hd__conb_1
set enable_leaf_cell sky130_fd_sc_hd__buf_8
set enable_trunk_cell sky130_fd_sc_hd__buf_16
set setup_margin 0.05
set slew_margin 15                  ;# percent: sign-off's parasitics read one SRAM address pin 5% over the 0.75 ns limit (run 13)
set hold_margin 0.1

# ROUTING
set route_threads 8
set layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}   ;# usage is 21%, and any derating left overflow at the macros' pin edges
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# FINISH
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# TIMED STAGES
# Each mode is read once for each corner, because the SDC picks the SRAM derates by the corner's role. A scene
# pairs one such mode with its corner's library.
proc read_timed_stage {stage {roles {slow fast}}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [glob $::build/kit/*.lef] {
        read_lef $lef
    }
    set libraries [dict create slow $::slow_lib fast $::fast_lib typical $::typical_lib]
    foreach role $roles {
        read_liberty [dict get $libraries $role]
    }
    set sram_libs [glob $::build/kit/*.lib]
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_db $::build/$stage/$::design.odb

    # Behind the tree, clocks are propagated and port delays count from the mean arrival at the registers.
    set ::clock_tree_built [expr {$stage ni {floorplan scan pdn place}}]
    read_modes $roles
    foreach mode [concat [dict keys $::mode_sdc] capture] {
        foreach role $roles {
            define_scene ${mode}_$role -mode ${mode}_$role -liberty [concat [dict get $libraries $role] $sram_libs]
        }
    }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_extraction_rules_file $::rc_rules
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

proc read_modes {roles} {
    foreach {mode sdc} $::mode_sdc {
        foreach role $roles {
            set ::env(SIGNOFF_ROLE) $role
            read_sdc -mode ${mode}_$role $sdc
            set_mode ${mode}_$role
            if {$mode eq "func"} {
                bound_gray_pointers
            }
            if {$::clock_tree_built} {
                set_propagated_clock [all_clocks]
            }
        }
    }
    read_capture_mode $roles

    # Commands that judge one mode, such as repair_design, take the first.
    set_mode [lindex $::mode_sdc 0]_[lindex $roles 0]
}

# CAPTURE MODE
# The capture cycle puts all four trees on scan_clk, so paths between former domains get a hold check in that mode.
# Its scenes are defined with the others, so that they get the stage's parasitics, but their hold checks are held
# back by false paths until the func and shift hold repair is done. The capture pass then lifts them and repairs
# hold again with every scene loaded, and the cells that it adds are renamed capture_hold_STAGE_N to be counted
# apart. Hold repair keeps every setup check of every scene. Scenes defined after the parasitics were read got none,
# and timed scan_clk 0.35 ns early at ff_n40C_1v95 (run 38).
set capture_sdc constraints/capture.sdc
set capture_hold_released 0

proc read_capture_mode {roles} {
    foreach role $roles {
        set ::env(SIGNOFF_ROLE) $role
        read_sdc -mode capture_$role $::capture_sdc
        set_mode capture_$role
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
        if {!$::capture_hold_released} {
            set_false_path -hold -from [all_clocks]
            set_false_path -hold -from [all_inputs]
        }
    }
}

proc release_capture_hold {roles} {
    foreach role $roles {
        set_mode capture_$role
        unset_path_exceptions -hold -from [all_clocks]
        unset_path_exceptions -hold -from [all_inputs]
    }
    set_mode [lindex $::mode_sdc 0]_[lindex $roles 0]
    set ::capture_hold_released 1
}

# Each register's former domain is the functional clock mux at the root of its tree. The database escapes the
# brackets in a name, and the timer does not.
proc sink_domains {} {
    set domains [dict create]
    foreach domain {core l1 l5 host} {
        set mux [[ord::get_db_block] findInst u_${domain}_clk_mux.u_mux]
        foreach pin [tree_sinks [[$mux findITerm X] getNet]] {
            dict set domains [string map {\\ {}} [file dirname $pin]] $domain
        }
    }
    return $domains
}

# Capture hold paths under a slack, the worst to each endpoint, by class: into a scan data pin (as in shift), into
# or out of a lockup latch, from an input port, between two former domains, or within one. The scene's own worst
# hold slack is printed beside them, and a search that misses it is flagged.
proc report_capture_paths {file title scenes {slack_max 0.2}} {
    set domains [sink_domains]
    set classes {scan lockup port between within}
    set channel [open $file w]
    puts $channel $title
    foreach scene $scenes {
        set scene_worst [sta::worst_slack -min -scene $scene]
        set counts [dict create]
        set worst [dict create]
        set lines [dict create]
        foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $slack_max] {
            set slack [get_property $path slack]
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            set from_inst [file dirname $from]
            set to_inst [file dirname $to]
            set from_domain [expr {[dict exists $domains $from_inst] ? [dict get $domains $from_inst] : "-"}]
            set to_domain [expr {[dict exists $domains $to_inst] ? [dict get $domains $to_inst] : "-"}]
            if {[file tail $to] eq "SCD"} {
                set class scan
            } elseif {[string match scan_lockup_* $to_inst] || [string match scan_lockup_* $from_inst]} {
                set class lockup
            } elseif {$from_inst eq "."} {
                set class port
            } elseif {$from_domain ne $to_domain} {
                set class between
            } else {
                set class within
            }
            dict incr counts $class
            if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
                dict set worst $class $slack
            }
            if {[llength [dict get [dict merge [dict create $class {}] $lines] $class]] < 8} {
                dict lappend lines $class [format "  %8.3f  %-7s %-4s %-4s %s -> %s" $slack $class $from_domain $to_domain $from $to]
            }
        }
        set found [tcl::mathfunc::min 1e9 {*}[dict values $worst]]
        puts $channel [format "%-13s worst_hold_ns %.3f%s" $scene $scene_worst \
            [expr {$scene_worst < $slack_max && $found > $scene_worst + 0.001 ? "  MISSED by the path search" : ""}]]
        foreach class $classes {
            puts $channel [format "%-13s %-8s endpoints_under_%.2f_ns %6d  worst_hold_ns %s" $scene $class $slack_max \
                [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}] \
                [expr {[dict exists $worst $class] ? [format %.3f [dict get $worst $class]] : "none"}]]
        }
        foreach class $classes {
            if {[dict exists $lines $class]} {
                puts $channel [join [dict get $lines $class] \n]
            }
        }
    }
    close $channel
}

proc repair_capture_hold {stage} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    release_capture_hold {slow fast}
    report_capture_paths $::build/$stage/capture_before.txt "capture hold paths before their repair, $stage stage" \
        {capture_slow capture_fast}
    report_scenes $::build/$stage/capture_setup_before.txt "before the capture hold repair"
    repair_timing -hold -hold_margin $::hold_margin
    set index 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst rename capture_hold_${stage}_[incr index]
        }
    }
    puts "$stage: $index cells added by the capture hold repair"
    report_capture_paths $::build/$stage/capture_after.txt "capture hold paths after their repair, $stage stage" \
        {capture_slow capture_fast}
    report_scenes $::build/$stage/capture_setup_after.txt "after the capture hold repair"
}

proc report_scenes {file title} {
    set channel [open $file w]
    puts $channel $title
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $channel [format "%-11s setup_wns_ns %7.3f  setup_tns_ns %9.3f  hold_wns_ns %7.3f" $name \
            [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
    close $channel
}

# Insertion delay of each domain's tree, at every register and macro clock pin behind its clock mux and any clock gate,
# in both modes.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {__((clk)?(buf|inv|dlygate|clkdlybuf)|sdlclkp)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Late arrival of a clock at every step-th sink of a domain's tree, in one scene.
proc sink_latencies {scene clock domain {step 1}} {
    set mux [[ord::get_db_block] findInst u_${domain}_clk_mux.u_mux]
    set head "($clock ^) r "
    set times {}
    set index 0
    foreach pin [tree_sinks [[$mux findITerm X] getNet]] {
        if {[incr index] % $step} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend times $late
        }
    }
    return $times
}

# Items as {object x y}, cut across their wider spread into halves until no group holds more than limit.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_by_location [lrange $sorted $cut end] $limit]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc report_insertion {file} {
    set channel [open $file w]
    foreach {scene clock} {func_slow {} shift_slow scan_clk} {
        set all {}
        foreach domain {core l1 l5 host} {
            set name [expr {$clock eq "" ? "${domain}_clk" : $clock}]
            set times [sink_latencies $scene $name $domain]
            lappend all {*}$times
            puts $channel [format "%-10s %-8s %-6s sinks %5d  insertion_ns min %.3f mean %.3f max %.3f  skew_ns %.3f" $scene $name $domain \
                [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        }
        if {$clock ne ""} {
            puts $channel [format "%-10s %-8s %-6s sinks %5d  insertion_ns min %.3f max %.3f  skew_ns %.3f" $scene $clock all \
                [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        }
    }
    close $channel
}
