# HELD MACRO PIN NETS
# Placement holds the nets at the SRAM macros' data, address and write enable pins (flow/bypass.tcl), so no repair
# buffers them. Sourced after flow/bypass.tcl, whose procedures it uses.

# Later setup repairs may size down the driver of a held macro pin net, and no repair_design buffers such a net. On
# the parasitics at hand, each held net whose worst pin slews over bound (ns) gets the smallest larger drive of its
# driver's cell that brings it within the bound, or the largest there is.
proc bypass_mend_held {bound} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set over 0
    set mended 0
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] || [$net isSpecial]} continue
        set macro_pin 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[lsearch -exact $::sram_masters [[[$iterm getInst] getMaster] getName]] >= 0
                    && [regexp {^(din0\[|addr0\[|addr1\[|web0$)} [[$iterm getMTerm] getName]]} {
                set macro_pin 1
            }
        }
        if {!$macro_pin || $driver eq "NULL"} continue
        set slew [bypass_net_slew $net]
        if {$slew <= $bound} continue
        incr over
        set inst [$driver getInst]
        set from [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $from -> base size]} {
            puts "bypass: held net [$net getName] slews at [format %.3f $slew] ns, and its driver $from has no sizes"
            continue
        }
        foreach larger {2 3 4 6 8 12 16} {
            if {$larger <= $size} continue
            set master [$db findMaster $base$larger]
            if {$master eq "NULL"} continue
            $inst swapMaster $master
            set slew [bypass_net_slew $net]
            if {$slew <= $bound} break
        }
        puts [format "bypass: held net %s: driver %s from %s to %s, worst pin slew now %.3f ns" [$net getName] \
            [$inst getName] $from [[$inst getMaster] getName] $slew]
        if {$slew <= $bound} {
            incr mended
        }
    }
    puts "bypass: $over held macro pin nets over $bound ns, $mended of them brought within it by their drivers' size"
}
