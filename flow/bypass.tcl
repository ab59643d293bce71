# SRAM TEST BYPASS TAPS
# In scan modes a wrapper's read data comes from its own write data, address and write enable (interface, SRAM test
# bypass), so the cell that drives a macro's data, address or write enable pin reaches a flop in capture only if a
# bypass cell reads that pin's own net. Synthesis gives the bypass and the data and address pins the same net, and
# web0 the inverse of the net that the bypass reads. Global placement puts the bypass cells near the logic that reads
# the wrapper's data, some 500 um from the pins, and repair then buffers the shared fanout so that a branch can reach
# a macro pin alone. Placement therefore records the bypass inputs before global placement and holds their cells, so
# that no repair rebuilds them, and after its last repair joins each pin's bypass inputs to the net at the pin: the
# nearest input directly where it stands within reach, else through a buffer beside the pin, or an inverter where it
# reads the inverse. The nets at the macro pins are then held, so that no later repair gives a pin a branch of its
# own.

set bypass_reach 200.0            ;# um from a macro pin within which a bypass input reads the pin's net itself
set bypass_slew 0.45              ;# ns on placement estimates: sign-off read such pins up to 1.36 times higher (run 47)
set bypass_tap_buffer sky130_fd_sc_hd__buf_4
set bypass_tap_inverter sky130_fd_sc_hd__inv_1

# Data, address and write enable pins of the macros, with the nets that a tie drives left out.
proc bypass_macro_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^(din0\[|addr0\[|addr1\[|web0$)} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::tie_cell} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc bypass_is_repeater {master_name} {
    return [regexp {__(clk)?(buf|inv)_\d+$} $master_name]
}

# The nets from a macro pin back through buffers and inverters, as {net parity} with parity 0 at the pin.
proc bypass_chain {net} {
    set chain [list [list $net 0]]
    set parity 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]]} break
        set master [[[$driver getInst] getMaster] getName]
        if {![bypass_is_repeater $master]} break
        if {[regexp {inv_\d+$} $master]} {
            set parity [expr {1 - $parity}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend chain [list $net $parity]
    }
    return $chain
}

# Records the bypass inputs of each macro pin: the inputs of cells under the macro's wrapper on the nets of the pin's
# chain, other than the chain's own buffers and inverters, with their parity to the pin. Their cells are held until
# the inputs are joined again.
proc bypass_record {} {
    set ::bypass_records {}
    set ::bypass_held {}
    set seen [dict create]
    foreach pin [bypass_macro_pins] {
        set macro [$pin getInst]
        set wrapper [file dirname [$macro getName]]/
        set loads {}
        set chain [bypass_chain [$pin getNet]]
        set links {}
        foreach link $chain {
            foreach iterm [[lindex $link 0] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend links [$iterm getInst]
                }
            }
        }
        foreach link $chain {
            lassign $link net parity
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $macro || ![$iterm isInputSignal] || [string first $wrapper [$inst getName]] != 0
                        || [lsearch -exact $links $inst] >= 0 || [dict exists $seen $iterm]} continue
                dict set seen $iterm 1
                lappend loads [list $iterm $parity]
            }
        }
        if {![llength $loads]} {
            error "bypass: no bypass cell reads the net of [iterm_name $pin]"
        }
        lappend ::bypass_records [list $pin $loads]
    }
    foreach record $::bypass_records {
        foreach load [lindex $record 1] {
            set inst [[lindex $load 0] getInst]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::bypass_held $inst
            }
        }
    }
    set count [tcl::mathop::+ {*}[lmap record $::bypass_records { llength [lindex $record 1] }]]
    puts "bypass: $count bypass inputs found for [llength $::bypass_records] macro pins, [llength $::bypass_held]\
        cells held"
}

proc bypass_distance {iterm x y} {
    lassign [$iterm getAvgXY] found ix iy
    return [expr {hypot($ix - $x, $iy - $y) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A pin's place pushed out of its macro's halo through the macro's nearest edge.
proc bypass_outside {iterm} {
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

# The mean place of a net's pins.
proc bypass_net_place {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A buffer or inverter beside a macro pin that reads the pin's net, with its own output net.
proc bypass_tap {pin master_name} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [[$pin getMTerm] getName]]
    set path [string range [[$pin getInst] getName] 0 end-8]
    set master [[ord::get_db] findMaster $master_name]
    set tap [odb::dbInst_create $block $master $path/bypass_tap_$name]
    set net [odb::dbNet_create $block $path/bypass_tapped_$name]
    if {$master eq "NULL" || $tap eq "NULL" || $net eq "NULL"} {
        error "bypass: the tap of [iterm_name $pin] could not be created"
    }
    [$tap findITerm A] connect [$pin getNet]
    [$tap findITerm [expr {[regexp {inv_\d+$} $master_name] ? "Y" : "X"}]] connect $net
    $tap setLocation {*}[bypass_outside $pin]
    $tap setPlacementStatus PLACED
    return $net
}

# The worst slew on a net's pins on the present estimates.
proc bypass_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} {
            error "bypass: no timing pin for [iterm_name $iterm]"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Joins the bypass inputs to the nets at the macro pins and holds those nets. An input of parity 0 within reach (um)
# of its pin reads the pin's net, and so does the nearest input of a pin that has none within reach, as long as the
# pin's net then slews at most max_slew (ns) on placement estimates; where it would slew more, a buffer beside the pin
# reads the net for that input. An input of parity 1 reads the pin's net through an inverter beside the pin. Other
# inputs out of reach, such as those of port 1's cells of a context RAM, which stand by the far edge, read the
# parity-true net of the pin's chain that lies nearest to them, or the pin's net or buffer where the chain has no other
# such net; those nets are not held, so later repairs may buffer them. Buffers and inverters that are left driving
# nothing are removed.
proc bypass_attach {reach max_slew} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst $::bypass_held {
        $inst setDoNotTouch 0
    }
    set sources {}
    foreach record $::bypass_records {
        foreach load [lindex $record 1] {
            set iterm [lindex $load 0]
            if {[$iterm getNet] ne "NULL"} {
                lappend sources [$iterm getNet]
                $iterm disconnect
            }
        }
    }
    set on_pin 0
    set far_on_pin 0
    set upstream 0
    set buffered 0
    set inverted 0
    set held_nets {}
    set trials {}
    foreach record $::bypass_records {
        lassign $record pin loads
        set pin_net [$pin getNet]
        lassign [$pin getAvgXY] found px py
        set loads [lsort -real -index 2 [lmap load $loads { concat $load [bypass_distance [lindex $load 0] $px $py] }]]
        set observed 0
        set candidates [lrange [lsearch -all -inline -exact -index 1 [bypass_chain $pin_net] 0] 1 end]
        set far {}
        foreach load $loads {
            lassign $load iterm parity distance
            if {$parity} {
                $iterm connect [bypass_tap $pin $::bypass_tap_inverter]
                incr inverted
                set observed 1
            } elseif {$distance <= $reach} {
                $iterm connect $pin_net
                incr on_pin
                set observed 1
            } else {
                lappend far $iterm
            }
        }
        foreach iterm $far {
            set best {}
            if {$observed} {
                lassign [$iterm getAvgXY] found lx ly
                foreach candidate $candidates {
                    set place [bypass_net_place [lindex $candidate 0]]
                    if {$place eq {}} continue
                    set candidate_distance [expr {hypot([lindex $place 0] - $lx, [lindex $place 1] - $ly) / $dbu}]
                    if {$best eq {} || $candidate_distance < [lindex $best 1]} {
                        set best [list [lindex $candidate 0] $candidate_distance]
                    }
                }
            }
            if {$best ne {}} {
                $iterm connect [lindex $best 0]
                incr upstream
                continue
            }
            # The pin's net, to be judged once all inputs stand.
            $iterm connect $pin_net
            lappend trials [list $pin $iterm]
            set observed 1
        }
        lappend held_nets $pin_net
    }

    # Inputs on a pin's net from afar stay where the net slews within max_slew, and move to a buffer beside the pin
    # where it would not.
    estimate_parasitics -placement
    set slow {}
    foreach trial $trials {
        lassign $trial pin iterm
        if {[bypass_net_slew [$pin getNet]] > $max_slew} {
            lappend slow $trial
        } else {
            incr far_on_pin
        }
    }
    set buffers [dict create]
    foreach trial $slow {
        lassign $trial pin iterm
        $iterm disconnect
        if {![dict exists $buffers $pin]} {
            dict set buffers $pin [bypass_tap $pin $::bypass_tap_buffer]
            incr buffered
        }
        $iterm connect [dict get $buffers $pin]
    }
    puts "bypass: [llength $::bypass_records] macro pins: $on_pin bypass inputs within reach and $far_on_pin from\
        afar read the pin's net, $buffered pins have a buffer and $inverted an inverter for their inputs, $upstream\
        inputs read a net further up the pin's chain; [llength [lsort -unique $held_nets]] nets held"

    # Repeaters left driving nothing, from the nets that the inputs left, up their chains.
    set removed 0
    set pending [lsort -unique $sources]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] || [$net isDoNotTouch]} continue
        set driver NULL
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set loaded 1
            }
        }
        if {$loaded || $driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![bypass_is_repeater [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend pending $input
        }
    }
    puts "bypass: $removed buffers and inverters left driving nothing removed"
    foreach net [lsort -unique $held_nets] {
        $net setDoNotTouch 1
    }
}
