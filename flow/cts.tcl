source flow/settings.tcl
read_timed_stage place
run_hook cts

# A clock cell placed by hand, with its output on a new clock net.
proc clock_cell {master name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Y]
    }
    $pin connect $output
    return $output
}

# Late arrival of the clock's rising source edge at a pin in one scene, whichever edge it has there; with edge set,
# the edge instead.
proc pin_arrival {scene pin {what late}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
    if {[regexp {\(\S+ \^\) ([rf]) (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> edge early late]} {
        return [set $what]
    }
    error "cts: no arrival at $pin"
}

# The largest of a list of delay cells (name, delay) that fits a gap, to half a tolerance over; none if the gap is under
# the tolerance or smaller than every cell.
proc delay_cell_for {cells gap tolerance} {
    if {$gap < $tolerance} {
        return ""
    }
    foreach {cell delay} $cells {
        if {$delay <= $gap + $tolerance / 2} {
            return $cell
        }
    }
    return ""
}

# CLOCK TREES
# One build serves both modes. The clock muxes keep their size through the repairs, and each is made the larger
# size of the same function first: the core mux came 0.08 ns faster into its tree's root, and the mux2_4 of the lanes
# and the host took 0.48 to 0.54 ns at ss_100C_1v60 (run 20).
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach domain {core l1 l5 host} {
    [[ord::get_db_block] findInst u_${domain}_clk_mux.u_mux] swapMaster [[ord::get_db] findMaster $clock_mux_cell]
}
set clock_muxes [get_cells {u_core_clk_mux.u_mux u_l1_clk_mux.u_mux u_l5_clk_mux.u_mux u_host_clk_mux.u_mux}]
set_dont_touch $clock_muxes

# The core mux sits between the core_clk and scan_clk pins, so that both reach it over a few microns and the core
# tree starts at the south edge.
set block [ord::get_db_block]
set core_mux [$block findInst u_core_clk_mux.u_mux]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found core_x
lassign [[$block findBTerm scan_clk] getFirstPinLocation] found scan_x
$core_mux setLocation [expr {($core_x + $scan_x) / 2}] [expr {[[$block getCoreArea] yMin] + 2720}]

# The l1, l5 and host muxes sit at the mean position of the registers that they clock, where their trees are rooted,
# so that the scan_clk line ends there and the mux drives no trunk. Placed by the placer beside their clock pins, the
# lane muxes sat at a corner of their fence and drove 0.14 pF (run 23).
foreach domain {l1 l5 host} {
    set mux [$block findInst u_${domain}_clk_mux.u_mux]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "cts: the $domain mux clocks no register"
    }
    $mux setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# MACRO CLOCK PINS
# The nine macros' clock pins lie at the core's far edges, up to 3.4 mm from the root. Left in the tree, they set the
# latency that the tree builder balances every register to, about 0.4 ns more than the registers alone need. Each
# active pin has a clock gate of its own, which is taken off the core tree here with its pin, and later placed at the
# root end of the pin's own line of inverters, so that the whole line stops between accesses.
set macro_gates {}
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            lappend macro_gates [list $iterm $load]
        }
    }
}
foreach gate $macro_gates {
    lassign $gate gate_clock macro_pin
    if {[llength [[$macro_pin getNet] getITerms]] != 2} {
        error "cts: the clock gate of [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] drives more than its pin"
    }
    $gate_clock disconnect
}
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the core clock without a clock gate"
    }
}
puts "cts: [llength $macro_gates] macro clock gates held out of the core tree"

# STRAY CORE REGISTERS
# A core register that placement leaves away from all others shrinks every leaf of the tree: three of them among the
# host port's registers took the core tree from about 350 cells to 518 (run 33). Each register with stray_company or
# fewer others within stray_radius is moved onto the nearest register that has company, and legalized beside it.
set dbu [$block getDbUnitsPerMicron]
set sinks {}
set buckets [dict create]
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sink [list [$iterm getInst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend sinks $sink
    dict lappend buckets "[expr {int([lindex $sink 1] / $stray_radius)}] [expr {int([lindex $sink 2] / $stray_radius)}]" $sink
}
set strays {}
set settled {}
foreach sink $sinks {
    lassign $sink inst x y
    set column [expr {int($x / $stray_radius)}]
    set row [expr {int($y / $stray_radius)}]
    set company -1
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key "[expr {$column + $i}] [expr {$row + $j}]"
            if {![dict exists $buckets $key]} continue
            foreach other [dict get $buckets $key] {
                if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= $stray_radius} {
                    incr company
                }
            }
        }
    }
    if {$company <= $stray_company} {
        lappend strays $sink
    } else {
        lappend settled $sink
    }
}
foreach sink $strays {
    lassign $sink inst x y
    set best ""
    set best_distance 1e30
    foreach other $settled {
        set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
        if {$distance < $best_distance} {
            set best [lindex $other 0]
            set best_distance $distance
        }
    }
    $inst setLocation {*}[$best getLocation]
    puts [format "cts: %s moved %.0f um to %s" [$inst getName] $best_distance [$best getName]]
}
puts "cts: [llength $strays] stray core registers moved"

detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr half -no_gate_clones -buf_list $cts_cells

# A tree whose mux lies in a fence joins the fence, since the tree builder's cells join no placement region and an
# exclusive fence would keep them outside, around the registers that they clock.
proc join_tree_region {net region} {
    set joined 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst getRegion] ne "NULL"} continue
        if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
            $region addInst $inst
            incr joined
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr joined [join_tree_region [$output getNet] $region]
                }
            }
        }
    }
    return $joined
}
foreach domain {l1 l5 host} {
    set mux [$block findInst u_${domain}_clk_mux.u_mux]
    set region [$mux getRegion]
    if {$region ne "NULL"} {
        puts "cts: [join_tree_region [[$mux findITerm X] getNet] $region] cells of the $domain tree joined [$region getName]"
    }
}
detailed_placement
estimate_parasitics -placement
set register_mean [mean [sink_latencies func_slow core_clk core 7]]
set macro_target [expr {$register_mean + $macro_line_late}]
puts [format "cts: the core registers' mean arrival is %.3f ns, the macro clock pins' aim %.3f ns" $register_mean $macro_target]

# The lines hang on one inverter beside the tree's root cell, on the root cell's output, so that the mux, which
# is slow to drive any load, sees none of them and the tree's first net one small load. Each line starts with a small
# inverter there and runs evenly to its pin in inverters of macro_line_pitch or less, as many as give the pin the
# clock's own polarity.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tree_root ""
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set tree_root [$iterm getInst]
    }
}
if {$tree_root eq "" || [llength [[[$core_mux findITerm X] getNet] getITerms]] != 2} {
    error "cts: the core mux drives more than the tree's root cell"
}
set root_output [$tree_root findITerm Y]
set root_parity 1
if {$root_output eq "NULL"} {
    set root_output [$tree_root findITerm X]
    set root_parity 0
}
lassign [$tree_root getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
set macro_cells {}
set macro_root [clock_cell $macro_line_cell macro_clock_root [expr {$mux_x + 8.0}] $mux_y [$root_output getNet]]
lappend macro_cells macro_clock_root
set macro_lines {}
set macro_gate_cells {}
set index 0
foreach gate $macro_gates {
    lassign $gate gate_clock iterm
    set gate_inst [$gate_clock getInst]
    set gate_y [expr {$mux_y + 2.72 * ($index % 8 + 1)}]
    $gate_inst setLocation [expr {round(($mux_x + 8.0) * $dbu)}] [expr {round($gate_y * $dbu)}]
    $gate_inst setPlacementStatus PLACED
    $gate_clock connect $macro_root

    # The test enable is tied low, by a constant net that placement drew to the gate's first place, up to 1.9 mm
    # away, where it slewed at 1.66 ns (run 32). The moved gate gets a tie cell of its own beside it.
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] macro_clock_tie_$index]
    $tie setLocation [expr {round(($mux_x + 2.0) * $dbu)}] [expr {round($gate_y * $dbu)}]
    $tie setPlacementStatus PLACED
    set test_enable [$gate_inst findITerm SCE]
    $test_enable disconnect
    set low [odb::dbNet_create $block macro_clock_tie_${index}_low]
    [$tie findITerm LO] connect $low
    $test_enable connect $low
    lappend macro_gate_cells $gate_inst
    set net [$iterm getNet]
    $iterm disconnect
    lassign [$iterm getAvgXY] found px py
    set px [expr {$px / double($dbu)}]
    set py [expr {$py / double($dbu)}]
    set distance [expr {abs($mux_x - $px) + abs($mux_y - $py)}]
    set stages [expr {1 + int(ceil($distance / $macro_line_pitch))}]
    if {($stages + $root_parity) % 2 == 0} {
        incr stages
    }
    set cells {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set f [expr {$stage == 0 ? 0.0 : double($stage) / ($stages - 1)}]
        set master [expr {$stage == 0 ? $macro_line_first : $macro_line_cell}]
        set name macro_clock_${index}_$stage
        set net [clock_cell $master $name [expr {$mux_x + 8.0 + ($px - $mux_x) * $f}] [expr {$gate_y + ($py - $gate_y) * $f}] $net]
        lappend cells $name
    }
    $iterm connect $net
    lappend macro_lines [list $iterm $cells]
    lappend macro_cells {*}$cells
    puts [format "cts: %s/%s is %.0f um from the root, a clock gate and %d inverters" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance $stages]
    incr index
}
detailed_placement

# Delay cells go ahead of each line's last inverter, beside its pin, until the pin's arrival is within
# feed_tolerance of the target or the gap is smaller than the smallest cell.
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach line $macro_lines {
        lassign $line iterm cells
        set gap [expr {$macro_target - [pin_arrival func_slow [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
        set master [delay_cell_for $macro_delay_cells $gap $feed_tolerance]
        if {$master eq ""} continue
        set last [$block findInst [lindex $cells end]]
        set input [$last findITerm A]
        set net [$input getNet]
        lassign [$last getLocation] x y
        $input disconnect
        set name [lindex $cells end]_delay_$round
        $input connect [clock_cell $master $name [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}] $net]
        lappend macro_cells $name
        incr added
    }
    puts "cts: round $round, $added macro clock lines delayed"
    if {!$added} break
}
detailed_placement
foreach line $macro_lines {
    set pin [[[lindex $line 0] getInst] getName]/[[[lindex $line 0] getMTerm] getName]
    if {[pin_arrival func_slow $pin edge] ne "r"} {
        error "cts: $pin sees the clock inverted"
    }
}

# SCAN CLOCK FEEDS
# The tree builder balances scan_clk at the four mux inputs through one shared chain, which puts about 0.3 ns on
# every tree in shift mode. The feeds are rebuilt instead: the core mux takes scan_clk straight from the pin, and
# the l1, l5 and host muxes through buffered lines from a buffer there, whose delay cells bring their trees' mean
# arrival to the latest tree's.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set feed_cells {}
set mux_pins {}
set pending [list $scan_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^u_(core|l1|l5|host)_clk_mux\.u_mux$} [$inst getName] -> domain]} {
            dict set mux_pins $domain $iterm
            continue
        }
        lappend feed_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
if {[dict size $mux_pins] != 4} {
    error "cts: scan_clk reaches [dict size $mux_pins] clock muxes, not 4"
}
unset_dont_touch $clock_muxes
dict for {domain iterm} $mux_pins {
    $iterm disconnect
}
foreach inst $feed_cells {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
puts "cts: [llength $feed_cells] cells of the tree builder's scan_clk feeds removed"

proc feed_cell {master name x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Y]
    }
    $pin connect $output
    lappend ::feed_names $name
    return $output
}

set feed_names {}
lassign [$scan_port getFirstPinLocation] found port_x port_y
set root_x [expr {$port_x / double($dbu)}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set root [feed_cell $feed_root_cell scan_feed_root $root_x $root_y $scan_net]
[dict get $mux_pins core] connect $scan_net

# Each line runs up from the root, then along the band to its muxes, with an even number of inverters, each in the
# middle of its share of the line, so that the root and the last inverter drive half a share. Muxes within
# feed_share_distance of each other, such as the two lanes' beside their fence, share one line to their mean position,
# which halves the root's load. A line of clkbuf_16 every 800 um took about 0.4 ns a stage at ss_100C_1v60 and put the
# fenced lane trees 0.7 ns behind the core tree in shift mode (run 23). The root stays a buffer, whose small input loads
# the scan_clk pin, which drives the core mux too, less than an inverter of the same size.
set groups {}
foreach domain {l1 l5 host} {
    lassign [[[dict get $mux_pins $domain] getInst] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict set mux_at $domain [list $x $y]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] members group_x group_y
        if {abs($group_x - $x) + abs($group_y - $y) <= $feed_share_distance} {
            set count [llength $members]
            lset groups $index [list [concat $members $domain] [expr {($group_x * $count + $x) / ($count + 1)}] \
                [expr {($group_y * $count + $y) / ($count + 1)}]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list $domain $x $y]
    }
}
set line_end {}
foreach group $groups {
    lassign $group members mux_x mux_y
    set length [expr {abs($mux_y - $root_y) + abs($mux_x - $root_x)}]
    set count [expr {max(1, int(ceil($length / $feed_pitch)))}]
    if {$count % 2} {
        incr count
    }
    set net $root
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * ($index - 0.5) / $count}]
        set rise [expr {abs($mux_y - $root_y)}]
        if {$along <= $rise} {
            set x $root_x
            set y [expr {$root_y + ($mux_y > $root_y ? $along : -$along)}]
        } else {
            set x [expr {$root_x + ($mux_x > $root_x ? 1 : -1) * ($along - $rise)}]
            set y $mux_y
        }
        set net [feed_cell $feed_inverter scan_feed_[join $members _]_$index $x $y $net]
    }
    foreach domain $members {
        [dict get $mux_pins $domain] connect $net
        dict set line_end $domain [list $net {*}[dict get $mux_at $domain] 0]
    }
    puts [format "cts: the scan_clk line to the %s mux is %.0f um long, %d inverters" [join $members " and "] $length $count]
}

# DELAY CELLS
# The core tree sets scan_clk's insertion delay, so it takes no delay itself. Cells are added at the mux end of the
# l1, l5 and host lines, the largest whose nominal delay fits feed_delay_share of the gap to the core tree's mean
# arrival in shift mode, since at a line's end they took up to a fifth more than nominal, until no cell fits. Balanced
# to the latest tree's mean instead, a delay cell's overshoot on a small tree, or a small tree later than the core,
# raised every tree (run 23).
estimate_parasitics -placement
set target [mean [sink_latencies shift_slow scan_clk core 25]]
puts [format "cts: the core tree's mean arrival in shift mode is %.3f ns" $target]
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach domain {l1 l5 host} {
        set gap [expr {$target - [mean [sink_latencies shift_slow scan_clk $domain 5]]}]
        puts [format "cts: round %d, %s is %.3f ns ahead of the core tree" $round $domain $gap]
        set master [delay_cell_for $delay_cells [expr {$feed_delay_share * $gap}] $feed_tolerance]
        if {$master eq ""} continue
        lassign [dict get $line_end $domain] net mux_x mux_y count
        set pin [dict get $mux_pins $domain]
        $pin disconnect
        set net [feed_cell $master scan_delay_${domain}_$count [expr {$mux_x - 5.0}] $mux_y $net]
        $pin connect $net
        dict set line_end $domain [list $net $mux_x $mux_y [incr count]]
        incr added
    }
    if {!$added} break
}

# CORE CLOCK DELAY
# The result stream's neighbours see their own trees at 3.0 to 3.5 ns, so delay cells go on core_clk ahead of its
# mux, where scan_clk does not pass, until the earliest result-stream register reaches result_latency_aim.
set result_pins {}
foreach pin [concat [get_fanin -to [get_ports {res_valid res_last res_data[*]}] -startpoints_only -flat] \
        [get_fanout -from [get_ports res_ready] -endpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} inst]} continue
    lappend result_pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock"]
}
set result_pins [lsort -unique [lmap pin $result_pins { get_full_name $pin }]]
if {[llength $result_pins] < 30} {
    error "cts: [llength $result_pins] result-stream registers found"
}
puts "cts: [llength $result_pins] result-stream registers"
proc earliest_result {} {
    tcl::mathfunc::min {*}[lmap pin $::result_pins { pin_arrival func_slow $pin }]
}
set core_pin [[[dict get $mux_pins core] getInst] findITerm A0]
lassign [[$core_pin getInst] getLocation] mux_x mux_y
# A delay cell that overshoots the aim by more than half the tolerance is taken down one size, since its delay into
# the mux runs above the table's figure: a clkdlybuf4s50 put the register 0.108 ns past its aim once the strays
# were gone.
set last_delay ""
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$result_latency_aim - [earliest_result]}]
    puts [format "cts: round %d, the earliest result-stream register is %.3f ns short of its aim" $round $gap]
    if {$last_delay ne "" && $gap < -$feed_tolerance / 2} {
        set sizes [dict keys $delay_cells]
        set smaller [lindex $sizes [expr {[lsearch $sizes [[$last_delay getMaster] getName]] + 1}]]
        if {$smaller eq ""} break
        puts "cts: [$last_delay getName] taken down to $smaller"
        $last_delay swapMaster [[ord::get_db] findMaster $smaller]
        continue
    }
    set master [delay_cell_for $delay_cells $gap $feed_tolerance]
    if {$master eq ""} break
    set net [$core_pin getNet]
    $core_pin disconnect
    $core_pin connect [feed_cell $master core_delay_$round [expr {$mux_x / double($dbu) - 5.0}] [expr {$mux_y / double($dbu)}] $net]
    set last_delay [$block findInst core_delay_$round]
}

# SCAN ENABLE TREE
# Repair at placement grows scan_en's buffers as chains along long wires: 761 buffers and inverters with 8 to 15 loads
# each (run 30). The tree is rebuilt from the scan enable pins up, as clusters by location of at most max_fanout
# pins or buffers with one buffer at the middle of each (split_by_location), which needs about 380.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins {}
set old_cells {}
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(?:clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
            lappend old_cells $inst
            set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            lappend pending [list [$output getNet] [expr {$parity ^ ($kind eq "inv")}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$parity} {
            lappend enable_pins $iterm
        } else {
            error "cts: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan enable pin"
        }
    }
}
foreach iterm $enable_pins {
    $iterm disconnect
}
foreach inst $old_cells {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

set items [lmap iterm $enable_pins { lassign [$iterm getAvgXY] found x y; list $iterm $x $y }]
set level 0
set enable_buffers 0
while {[llength $items] > 1} {
    set next {}
    set index 0
    foreach group [split_by_location $items $max_fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        set master [expr {$level == 0 ? $enable_leaf_cell : $enable_trunk_cell}]
        set inst [odb::dbInst_create $block [$db findMaster $master] scan_enable_${level}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_enable_${level}_${index}_out]
        [$inst findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [$inst findITerm A] $x $y]
        incr index
        incr enable_buffers
    }
    set items $next
    incr level
}
[lindex $items 0 0] connect $enable_net
puts "cts: scan_en's [llength $old_cells] buffers and inverters replaced by $enable_buffers buffers in $level levels"

# PORT BUFFERS
# Every port that switches meets a buffer first. Repairs at placement took a few of them out, so those ports get
# one again, and later repairs remove no buffers. scan_clk is the exception: it drives the core mux straight from
# the pin, since a buffer there cost 0.24 ns of its insertion delay (run 15).
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {__(clk)?(buf|dlybuf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic || [$port getName] eq "scan_clk"} continue
    set name [regsub -all {[^A-Za-z0-9]} [$port getName] _]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer_$name -net_name port_net_$name
    incr port_buffers
}
puts "cts: $port_buffers ports buffered again"

# The repairs see scan_clk as data in the functional scenes, so the feeds are kept from them.
set_dont_touch $clock_muxes
set_dont_touch [get_cells [concat $feed_names $macro_cells]]
foreach inst $macro_gate_cells {
    $inst setDoNotTouch 1
}
set_dont_touch [get_nets [concat scan_clk [lmap name [concat $feed_names $macro_cells] { string cat $name _out }]]]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_modes {slow fast}

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
# Setup is repaired only where the tree leaves a path short of the margin. With every path above it, the repair
# still resized about 8,000 cells and buffered paths that met, 526 buffers in run 29.
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
repair_capture_hold cts

# TEST CONTROL TREES
# scan_en and scan_mode are held by case analysis in both modes, so the timer sees no edge on their nets and the
# repairs leave them alone, while sign-off still holds them to the slew limit. Their case analysis is lifted while
# their buffer trees are repaired, and the constraints are then read again.
foreach {mode sdc} $mode_sdc {
    foreach role {slow fast} {
        set_mode ${mode}_$role
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
}
set_mode func_slow
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
read_modes {slow fast}

# No timing check sees these trees, so later setup repairs would size them down again: they are kept as built.
set tree_cells {}
foreach port {scan_en scan_mode} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} continue
            lappend tree_cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set_dont_touch [get_cells $tree_cells]
puts "cts: [llength $tree_cells] buffers of the scan_en and scan_mode trees kept"

detailed_placement
check_placement
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_scenes $build/cts/report.txt "placement parasitics, propagated clocks"
report_insertion $build/cts/insertion.txt
report_checks -path_delay max -group_path_count 5 -scene func_slow > $build/cts/setup.txt
report_checks -path_delay min -group_path_count 5 -scene func_fast > $build/cts/hold.txt
report_clock_skew -scenes func_slow > $build/cts/skew.txt
report_clock_skew -scenes shift_slow >> $build/cts/skew.txt
report_design_area

save_stage cts
