read_db $::env(SCANDEF_DB)
set block [ord::get_db_block]
set buffer_cells {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$}
set inverter_cells {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$}
set latch_cells {^sky130_fd_sc_hd__dlx[tb][np]_\d+$}

# STITCH LINES
set stitched {}
set channel [open $::env(SCANDEF_LOG)]
while {[gets $channel line] >= 0} {
    if {[regexp {^stitch: chain (\d+) has (\d+) flops$} $line -> chain length]} {
        dict set stitched $chain $length
    }
    regexp {^stitch: (\d+) flops in (\d+) chains, (\d+) lockup latches$} $line -> stitched_flops chains stitched_lockups
}
close $channel
if {![info exists chains] || [dict size $stitched] != $chains} {
    error "scan def: the stitch lines of $::env(SCANDEF_LOG) are incomplete"
}

# The scan loads of a net, found through buffers and inverters. Any other load, functional ports included, ends the
# search there.
proc scan_loads {net} {
    set loads {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend loads [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend loads [list flop $inst $parity]
            } elseif {$pin eq "D" && [regexp $::latch_cells $master] && [string match scan_lockup_* [$inst getName]]} {
                lappend loads [list latch $inst $parity]
            } elseif {$pin eq "A" && [regexp $::buffer_cells $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output $parity
                }
            } elseif {$pin eq "A" && [regexp $::inverter_cells $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {!$parity}]
                }
            }
        }
    }
    return $loads
}

# The domain is named by the functional clock mux at the root, reached through clock buffers, inverters and gates.
proc clock_domain {inst pin} {
    set iterm [$inst findITerm $pin]
    for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {^u_(core|l1|l5|host)_clk_mux} [$driver getName] -> domain]} {
            return ${domain}_clk
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
    }
    error "scan def: no clock mux found behind [$inst getName]/$pin"
}

# CHAINS FROM SCAN_IN TO SCAN_OUT
set traced {}
set definitions {}
set flop_total 0
set lockup_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan def: scan_in\[$chain\] is missing or open"
    }
    set net [$port getNet]
    set elements {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan def: net [$net getName] of chain $chain reaches [llength $loads] scan inputs"
        }
        lassign [lindex $loads 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "scan def: chain $chain ends at port $object"
            }
            set end_parity $parity
            break
        }
        if {[dict exists $traced $object]} {
            error "scan def: [$object getName] is reached twice, from chain [dict get $traced $object] and chain $chain"
        }
        dict set traced $object $chain
        lappend elements [list $kind $object $parity]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "scan def: [$object getName] on chain $chain has no output net"
        }
    }

    # Segments, lockup latches and inverting links
    set segments {}
    set notes {}
    set body {}
    set position 0
    set lockups 0
    set previous ""
    foreach element $elements {
        lassign $element kind inst parity
        set name [$inst getName]
        if {$kind eq "flop"} {
            set domain [clock_domain $inst CLK]
            if {$domain ne $previous} {
                lappend segments [list $domain $position 0]
            }
            lset segments end 2 [expr {[lindex $segments end 2] + 1}]
            lappend body "    $name ( IN SCD ) ( OUT Q )"
            set previous $domain
            incr position
        } else {
            set launch [clock_domain $inst GATE_N]
            if {$launch ne $previous} {
                error "scan def: lockup latch $name on chain $chain is clocked by $launch after a $previous flop"
            }
            lappend notes "# chain$chain lockup $name $position"
            lappend body "    $name ( IN D ) ( OUT Q )"
            incr lockups
        }
        if {$parity} {
            lappend notes "# chain$chain inverted $name"
        }
    }
    if {$end_parity} {
        lappend notes "# chain$chain inverted scan_out\[$chain\]"
    }

    # Counts against the stitch lines
    if {$position != [dict get $stitched $chain]} {
        error "scan def: chain $chain has $position flops, the place log says [dict get $stitched $chain]"
    }
    incr flop_total $position
    incr lockup_total $lockups
    puts "chain $chain: $position flops, $lockups lockup latches, segments [join $segments {, }]"

    set lines [list "# chain$chain length $position"]
    foreach segment $segments {
        lappend lines "# chain$chain segment $segment"
    }
    lappend definitions [join [concat $lines $notes \
        [list "- chain$chain" "  + START PIN scan_in\[$chain\]" "  + ORDERED"] $body \
        [list "  + STOP PIN scan_out\[$chain\] ;"]] \n]
}
if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    error "scan def: scan_in\[$chains\] exists beyond the $chains stitched chains"
}

# TOTALS
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$flop_total != $stitched_flops || $lockup_total != $stitched_lockups} {
    error "scan def: $flop_total flops and $lockup_total lockup latches traced, the place log says $stitched_flops and\
        $stitched_lockups"
}
if {$scan_flops != $flop_total} {
    error "scan def: $flop_total of $scan_flops scan flops are on a chain"
}

# NAMES IN THE FINAL DEF
set missing {}
foreach inst [dict keys $traced] {
    dict set missing [$inst getName] 1
}
set channel [open $::env(SCANDEF_LAYOUT)]
set inside 0
while {[gets $channel line] >= 0} {
    if {!$inside} {
        set inside [string match "COMPONENTS *" $line]
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        dict unset missing $name
    }
}
close $channel
if {!$inside || [dict size $missing]} {
    error "scan def: [dict size $missing] chain elements are not components of $::env(SCANDEF_LAYOUT):\
        [lrange [dict keys $missing] 0 4]"
}

# DEFINITION
set channel [open $::env(SCANDEF_OUT).part w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN [$block getName] ;"
puts $channel ""
puts $channel "SCANCHAINS $chains ;"
foreach definition $definitions {
    puts $channel ""
    puts $channel $definition
}
puts $channel ""
puts $channel "END SCANCHAINS"
puts $channel ""
puts $channel "END DESIGN"
close $channel
file rename -force $::env(SCANDEF_OUT).part $::env(SCANDEF_OUT)
puts "scan def: $flop_total flops in $chains chains, $lockup_total lockup latches, written to $::env(SCANDEF_OUT)"
