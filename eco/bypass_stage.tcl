# Environment: FLOW_BUILD (release 1.4's build), BYPASS_EDITS (eco/bypass_cells.py's list), BYPASS_OUT.
source flow/settings.tcl
set edits_file $::env(BYPASS_EDITS)
set out $::env(BYPASS_OUT)
read_stage finish
set_thread_count $route_threads
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The fill goes; it is placed again once the new cells stand.
remove_fillers

# Every release 1.4 cell keeps its place.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
puts "bypass: [llength $standing] release 1.4 cells locked"
global_route -start_incremental

proc iterm_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "bypass: instance $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "bypass: $inst_name has no pin $pin"
    }
    return $iterm
}

# READ THE EDITS
# Every net at the cones' edges is looked up before anything changes.
set records {}
set channel [open $edits_file]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend records [split $line "\t"]
}
close $channel

# A net's drivers back through buffers and inverters, with the parity of the inversions: a list of
# {net parity} from the net itself, and where the walk ended (a port's name or the driving pin).
proc trace_back {net} {
    set chain [list [list $net 0]]
    set parity 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $chain [list port [$bterm getName]]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "bypass: net [$net getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(clk)?inv(lp)?_\d+$} $master]} {
            set parity [expr {1 - $parity}]
        } elseif {![regexp {__(clk)?(buf|dlygate|dlybuf|dlymetal)} $master]} {
            return [list $chain [list pin $driver]]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend chain [list $net $parity]
    }
}

# The gate in front of a macro select pin, with the net of its scan_mode input and the nets of its others.
proc select_gate {macro_name pin} {
    lassign [trace_back [[iterm_of $macro_name $pin] getNet]] chain end
    if {[lindex $end 0] ne "pin"} {
        error "bypass: $macro_name/$pin is driven from a port"
    }
    set gate [[lindex $end 1] getInst]
    set scan {}
    set others {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        lassign [trace_back [$iterm getNet]] input_chain input_end
        if {$input_end eq {port scan_mode}} {
            lappend scan $input_chain
        } else {
            lappend others [$iterm getNet]
        }
    }
    if {[llength $scan] != 1 || [llength $others] != 1} {
        error "bypass: [$gate getName] in front of $macro_name/$pin has [llength $scan] scan_mode inputs and [llength $others] others"
    }
    return [list [lindex $scan 0] [lindex $others 0]]
}

# NETS AT THE CONES' EDGES
# Data and address bits are the macro's own pin nets. The write enable is web0's net, which the taps below invert.
# Chip selects and scan_mode are the inputs of the gate in front of the select pin, told apart by tracing to the
# scan_mode port; the layout's repair chained some wrappers' scan_mode inverters behind others', so scan_mode is the
# net nearest the gate whose parity to the port is even.
set nets [dict create]
set taps [dict create]
foreach record $records {
    set kind [lindex $record 0]
    if {$kind eq "OLD"} {
        lassign $record kind key inst_name pin
        dict set nets $key [[iterm_of $inst_name $pin] getNet]
        continue
    }
    if {$kind ne "IN"} continue
    lassign $record kind key inst_name pin
    set path [lindex [split $key :] 1]
    set port [lindex [split $key :] 2]
    set macro_name $path/u_macro
    switch -regexp -matchvar found -- $port {
        {^(wdata|addr|addr1)\[} {
            if {[file tail $inst_name] ne "u_macro"} {
                error "bypass: $key is not taken at a macro pin"
            }
            set iterm [iterm_of $inst_name $pin]
            set net [$iterm getNet]
        }
        {^we$} {
            set iterm [iterm_of $macro_name web0]
            set net [$iterm getNet]
        }
        {^(cs|cs1)$} {
            set select_pin [expr {$port eq "cs" ? "csb0" : "csb1"}]
            set iterm [iterm_of $macro_name $select_pin]
            set net [lindex [select_gate $macro_name $select_pin] 1]
        }
        {^scan_mode$} {
            set iterm [iterm_of $macro_name csb0]
            set chain [lindex [select_gate $macro_name csb0] 0]
            set port_parity [lindex $chain end 1]
            set net NULL
            foreach link $chain {
                if {[lindex $link 1] == $port_parity} {
                    set net [lindex $link 0]
                    break
                }
            }
        }
        default {
            error "bypass: no rule for the wrapper input $port"
        }
    }
    if {$net eq "NULL"} {
        error "bypass: no net found for $key"
    }
    dict set nets $key $net
    dict set taps $key $iterm
}

# APPLY THEM
# New names take the wrapper's path as the database spells it, brackets escaped.
proc db_name {name} {
    set macro [[ord::get_db_block] findInst [file dirname $name]/u_macro]
    if {$macro eq "NULL"} {
        error "bypass: no macro under [file dirname $name]"
    }
    return "[string range [$macro getName] 0 end-8]/[file tail $name]"
}

set changed [dict create]          ;# nets whose pins change, by name
set pin_places [dict create]       ;# new net -> macro pin location
set wrapper_pins [dict create]     ;# wrapper path -> macro pin locations
proc outside_macro {iterm} {
    # The pin's place pushed out of the macro's halo through its nearest edge.
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set margin [expr {int(($::macro_halo + 2.0) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set left [expr {$x - [$box xMin]}]
    set right [expr {[$box xMax] - $x}]
    set bottom [expr {$y - [$box yMin]}]
    set top [expr {[$box yMax] - $y}]
    set nearest [lindex [lsort -real [list $left $right $bottom $top]] 0]
    if {$nearest == $left} { return [list [expr {[$box xMin] - $margin}] $y] }
    if {$nearest == $right} { return [list [expr {[$box xMax] + $margin}] $y] }
    if {$nearest == $bottom} { return [list $x [expr {[$box yMin] - $margin}]] }
    return [list $x [expr {[$box yMax] + $margin}]]
}

set added_nets 0
foreach record $records {
    set kind [lindex $record 0]
    switch $kind {
        SPLIT {
            lassign $record kind inst_name pin net_name
            set iterm [iterm_of $inst_name $pin]
            set old [$iterm getNet]
            dict set changed [$old getName] $old
            set net [odb::dbNet_create $block [db_name $net_name]]
            if {$net eq "NULL"} {
                error "bypass: net $net_name could not be created"
            }
            incr added_nets
            $iterm disconnect
            $iterm connect $net
            dict set nets "new:$net_name" $net
            dict set changed [$net getName] $net
            set place [outside_macro $iterm]
            dict set pin_places [$net getName] $place
            dict lappend wrapper_pins [file dirname $inst_name] $place
        }
        NET {
            lassign $record kind net_name
            set net [odb::dbNet_create $block [db_name $net_name]]
            if {$net eq "NULL"} {
                error "bypass: net $net_name could not be created"
            }
            incr added_nets
            dict set nets "new:$net_name" $net
            dict set changed [$net getName] $net
        }
    }
}

set new_cells {}
set wrapper_of [dict create]
foreach record $records {
    if {[lindex $record 0] ne "CELL"} continue
    set inst_name [lindex $record 1]
    set master_name [lindex $record 2]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "bypass: cell type $master_name is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "bypass: instance $inst_name could not be created"
    }
    dict set wrapper_of [$inst getName] [file dirname $inst_name]
    foreach {pin key} [lrange $record 3 end] {
        if {![dict exists $nets $key]} {
            error "bypass: $inst_name/$pin names $key, which no edit defines"
        }
        set net [dict get $nets $key]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "bypass: $master_name has no pin $pin"
        }
        $iterm connect $net
        dict set changed [$net getName] $net
    }
    lappend new_cells $inst
}
puts "bypass: [llength $new_cells] cells and $added_nets nets added, [dict size $changed] nets to route again"

# PLACES
# A cell that reads a macro pin's new net starts beside that pin, and the others at the mean of the new cells that
# they drive. The write data and address fan out to both ports of a context RAM, on opposite edges, so a cell placed
# by the nets that it reads could land on the wrong side of the macro.
set places [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $pin_places [$net getName]]} {
            dict set places [$inst getName] [dict get $pin_places [$net getName]]
            break
        }
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $places $name]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || ![$iterm isOutputSignal]} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $places $other_name]} {
                    lassign [dict get $places $other_name] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set places $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $places $name]} continue
    set pins [dict get $wrapper_pins [dict get $wrapper_of $name]]
    set xs {}
    set ys {}
    foreach place $pins {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
    }
    dict set places $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# LANE FENCE
# The lane fence stands one row above L1 bank 0's dout edge, past the halo. New cells that start below the fence in
# its columns join it and start inside, or legalizing carries them 200 um round it and the dout pins, which allow
# 28 fF, get chains of repair buffers.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set reach [expr {int(40.0 * $dbu)}]
        foreach inst $new_cells {
            lassign [dict get $places [$inst getName]] x y
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] - $reach || $y > [$box yMax]} continue
            $region addInst $inst
            dict set places [$inst getName] [list $x [expr {max($y, [$box yMin] + int(2.0 * $dbu))}]]
        }
    }
}

# WRITE ENABLE TAPS
# The write enable is read at web0's net through an inverter beside the net's driver, so that the last inverter into
# web0 is observed in capture. web0's net keeps its wires and gains only the inverter's pin: routed again, one such
# net came out 150 um longer and over the 0.75 ns slew limit at the macro pin.
# A tap: a cell that reads a net at the cones' edge and drives the new loads, which move to its own new net.
proc add_tap {key master output net loads} {
    set block [ord::get_db_block]
    set path [lindex [split $key :] 1]
    set name [string map {[ _ ] {}} [lindex [split $key :] 2]]
    set cell [odb::dbInst_create $block $master [db_name $path/bypass_tap_$name]]
    set tap_net [odb::dbNet_create $block [db_name $path/bypass_tapped_$name]]
    if {$cell eq "NULL" || $tap_net eq "NULL"} {
        error "bypass: the tap of $key could not be created"
    }
    foreach load $loads {
        $load disconnect
        $load connect $tap_net
    }
    [$cell findITerm A] connect $net
    [$cell findITerm $output] connect $tap_net
    dict set ::changed [$tap_net getName] $tap_net
    return $cell
}

set inverter_master [$db findMaster sky130_fd_sc_hd__inv_1]
set kept [dict create]
set taps_added 0
foreach key [lsort [dict keys $taps]] {
    if {[lindex [split $key :] 2] ne "we"} continue
    set net [dict get $nets $key]
    set loads {}
    foreach load [$net getITerms] {
        if {[dict exists $places [[$load getInst] getName]]} {
            lappend loads $load
        }
    }
    if {![llength $loads]} continue
    set origin {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [$pin getAvgXY] found x y
            set origin [list $x $y]
        }
    }
    if {$origin eq {}} {
        error "bypass: the net of $key has no driving cell"
    }
    set inverter [add_tap $key $inverter_master Y $net $loads]
    dict unset changed [$net getName]
    dict set kept [$net getName] $net
    dict set places [$inverter getName] $origin
    lappend new_cells $inverter
    incr added_nets
    incr taps_added
}
puts "bypass: $taps_added write enables read at web0 through an inverter"

foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement -max_displacement {400 100}
check_placement

# The moves that legalizing made.
set moved {}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend moved [expr {hypot($placed_x - $x, $placed_y - $y) / $dbu}]
}
set moved [lsort -real $moved]
puts [format "bypass: legalizing moved the new cells by %.1f um at the median and %.1f um at most" \
    [lindex $moved [expr {[llength $moved] / 2}]] [lindex $moved end]]

# TIMING SETUP
# The slow corner's libraries and the functional constraints, as the flow's repairs read them. scan_mode is held by
# case analysis, which would hide its new nets from the estimates and the repair.
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_mode]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use $dont_use

# DATA AND ADDRESS TAPS
# A data or address bit is read on the net at its macro pin, so that the cell that drives the pin reaches a flop in
# capture. That net keeps its wires and is held through every repair below: a repair buffer that took the pin alone
# would again reach no flop. Where the new loads would slow the pin, a buffer beside the pin reads it for them, so
# the held net gains one pin and a few microns of wire. The loads are judged where legalizing put them: a load more
# than tap_reach from the pin, or a pin whose slew on placement estimates would pass tap_slew with the loads on the
# net. In one trial, sign-off read these pins' slew between 0.72 and 1.36 times the placement estimate; 0.5 ns is
# the 0.75 ns limit over 1.5.
set tap_reach 150.0
set tap_slew 0.5
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
estimate_parasitics -placement
proc pin_slew {iterm} {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "bypass: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [get_property $pin slew_max]
}
set pin_nets {}
foreach key [lsort [dict keys $taps]] {
    set port [lindex [split $key :] 2]
    if {![regexp {^(wdata|addr|addr1)\[} $port]} continue
    set net [dict get $nets $key]
    set loads {}
    foreach load [$net getITerms] {
        if {[lsearch -exact $new_cells [$load getInst]] >= 0} {
            lappend loads $load
        }
    }
    # A net into two macro pins is taken once, with all its loads.
    if {![llength $loads] || [dict exists $kept [$net getName]]} continue
    dict unset changed [$net getName]
    dict set kept [$net getName] $net
    lappend pin_nets [list $key $net $loads]
}
set pin_taps 0
set slow_pins 0
foreach entry $pin_nets {
    lassign $entry key net loads
    set pin [dict get $taps $key]
    set origin [outside_macro $pin]
    set far 0.0
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        set far [expr {max($far, hypot($x - [lindex $origin 0], $y - [lindex $origin 1]) / $dbu)}]
    }
    set slew [pin_slew $pin]
    if {$far <= $tap_reach && $slew <= $tap_slew} continue
    if {$far <= $tap_reach} {
        incr slow_pins
    }
    set buffer [add_tap $key $buffer_master X $net $loads]
    $buffer setLocation {*}$origin
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr added_nets
    incr pin_taps
}
puts "bypass: [llength $pin_nets] data and address bits read at the macro pin, $pin_taps through a buffer\
    ($slow_pins of them for the pin's slew alone)"
detailed_placement -max_displacement {400 100}
check_placement

# ELECTRICAL REPAIR
# Some select gates stand 1,200 um from their macro, and some dout pins allow 28 fF, so the new nets are repaired
# for slew and capacitance against the constraints' 0.75 ns. Release 1.4's cells and every net that the ECO did not
# touch are held, so the repair buffers and sizes new cells and the changed nets alone.
estimate_parasitics -placement
set held_insts {}
foreach inst $standing {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before [llength [$block getInsts]]
# The routed new nets read up to 23% more slew than these estimates, and one dout pin 5% more capacitance.
repair_design -slew_margin 30 -cap_margin 10
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set standing_names [dict create]
foreach inst $standing {
    dict set standing_names [$inst getName] 1
}
set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $standing_names [$inst getName]] || [$inst isFixed]} continue
    incr repaired
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $kept [$net getName]]} {
            dict set changed [$net getName] $net
        }
    }
}
puts "bypass: [expr {[llength [$block getInsts]] - $before}] cells from the electrical repair, $repaired new cells in all"
detailed_placement -max_displacement {400 100}
check_placement

# Nets whose pins changed lose their wires and are routed again; no other net is touched here.
foreach {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
global_connect
check_supplies

file mkdir $out
set channel [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $channel $name
}
close $channel
write_db $out/placed.odb

# ROUTING
detailed_route -output_drc $out/drc.rpt -verbose 1

# ELECTRICAL REPAIR ON THE ROUTES
# Two more rounds, on the global routes, take the new nets that the placement estimates passed: a net that must go
# round a macro, such as a context RAM's write data into its port 1 cones, is far longer routed than estimated. The
# extraction of the detailed routes read such nets a third under sign-off's slew. On the global routes a 10% margin
# left one pin 12 ps over in a timing-only sign-off, and 20% one pin 0.5 ps over in run 45, hence 25%.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -global_routing
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $standing_names [$inst getName]] || [$inst isFixed]} {
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held_insts $inst
            }
        } else {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    set before [llength [$block getInsts]]
    foreach inst $standing {
        $inst setPlacementStatus LOCKED
    }
    global_route -start_incremental
    repair_design -slew_margin 25 -cap_margin 10
    foreach inst $held_insts {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing_names $name] || [$inst isFixed]} continue
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $kept [$net getName]]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "bypass: [expr {[llength [$block getInsts]] - $before}] cells from repair round [expr {$round + 1}] on the routes, [dict size $touched] nets routed again"
    if {[dict size $touched]} {
        detailed_placement -max_displacement {400 100}
        foreach {name net} $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        foreach inst $standing {
            $inst setPlacementStatus PLACED
        }
        global_connect
        detailed_route -output_drc $out/drc.rpt -verbose 1
    } else {
        global_route -end_incremental
        foreach inst $standing {
            $inst setPlacementStatus PLACED
        }
    }
}

# The held pin nets, which no repair could mend, on the global routes' estimates.
estimate_parasitics -global_routing
set worst {0.0 none}
foreach entry $pin_nets {
    set pin [dict get $taps [lindex $entry 0]]
    set slew [pin_slew $pin]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
}
puts [format "bypass: worst slew at a held macro pin on global-route estimates %.3f ns (%s)" {*}$worst]

# ANTENNAS
# The router repairs antennas on the nets that it routes. Any pin that the check still lists stops the stage.
check_antennas -report_file $out/antenna.rpt
set channel [open $out/antenna.rpt]
set violated [regexp -all -line {VIOLATED} [read $channel]]
close $channel
if {$violated} {
    error "bypass: the antenna check lists $violated ratios over their limits, see $out/antenna.rpt"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_supplies

write_db $out/$design.odb
write_def $out/$design.def
puts "bypass: stage saved"
