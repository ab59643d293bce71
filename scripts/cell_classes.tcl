set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build $::env(FLOW_BUILD)
set database $::env(CELL_DB)
set netlist $::env(CELL_NETLIST)
set top_rtl $::env(CELL_RTL)
set table $::env(CELL_TABLE)

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $build/kit/*.lef] {
    read_lef $lef
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A test case may change the database before it is classified.
if {[info exists ::env(CELL_EDIT)] && $::env(CELL_EDIT) ne ""} {
    source $::env(CELL_EDIT)
}

# UNITS
# The units are the instances of the top module in the RTL.
set units {}
set channel [open $top_rtl]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*[A-Za-z]\w*\s+(?:#\(.*\)\s*)?(u_\w+)\s*\(} $line -> unit]} {
        lappend units $unit
    }
}
close $channel
if {![llength $units]} {
    error "cell classes: no unit instance found in $top_rtl"
}

# SYNTHESIZED NETLIST
# Modules that synthesis kept are flattened here with the separator that the layout uses, so that a layout cell
# that still has its synthesized name is found by that name.
set module ""
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
        set children($module) {}
    } elseif {$module ne "" && [regexp {^  (\S+) (\\\S+ |\S+) \($} $line -> master name]} {
        lappend children($module) $master [string trimleft [string trim $name] \\]
    }
}
close $channel
set design [$block getName]
if {![info exists children($design)]} {
    error "cell classes: no module $design in $netlist"
}

proc flatten {module prefix} {
    set leaves {}
    foreach {master name} $::children($module) {
        if {[info exists ::children($master)]} {
            lappend leaves {*}[flatten $master $prefix$name/]
        } else {
            lappend leaves $prefix$name $master
        }
    }
    return $leaves
}

set synthesized [flatten $design ""]
foreach {name master} $synthesized {
    set synthesized_name($name) 1
}

# CLASSES
# Physical cells and ties are known by their master, logic by its synthesized name, and cells that the layout
# steps added by the name each step gives them. A name in none of these leaves the instance unclassified.
set added_classes {
    lockup      {{^scan_lockup_\d+_\d+$}}
    clock_tree  {{^clkbuf_} {^clkload\d+$}}
    macro_clock {{^macro_clock_(root|\d+_\d+(_delay_\d+)?)$}}
    clock_feed  {{^scan_feed_(root|core|(l1|l5|host)(_(l1|l5|host))*_\d+)$} {^(scan_delay_(core|l1|l5|host)|core_delay)_\d+$}}
    port        {{^port_buffer_\w+$} {^(input|output)\d+$}}
    enable_tree {{^scan_enable_\d+_\d+$}}
    design      {{^(load_slew|max_cap|max_length|fanout|wire)\d+$}}
    buffering   {{^(rebuffer|split)\d+$}}
    remap       {{^(remap|clone)\d+$}}
    hold        {{^hold\d+$}}
    capture_hold {{^capture_hold_(cts|route|eco)_\d+$}}
    antenna     {{^(antbuf|antload)\d+$}}
    bypass_tap  {{^bypass_tap_(web0|(din0|addr0|addr1)_\d+)$}}
}

proc classify {name master_name is_block} {
    if {$is_block} {
        return macro
    }
    switch -regexp -- $master_name {
        {__tapvpwrvgnd_} { return tap }
        {__(fill|decap)_} { return fill }
        {__diode_} { return diode }
        {__conb_} { return tie }
    }
    if {[info exists ::synthesized_name($name)]} {
        if {[regexp {^(u_\w+)} $name -> unit] && $unit in $::units} {
            return unit:$unit
        }
        if {[regexp {^_\d+_$} $name]} {
            return top
        }
        return ""
    }
    set leaf [lindex [split $name /] end]
    foreach {class patterns} $::added_classes {
        foreach pattern $patterns {
            if {[regexp $pattern $leaf]} {
                return $class
            }
        }
    }
    return ""
}

proc is_register {master_name} {
    regexp {^sky130_fd_sc_hd__(s?e?df|dl[rx])} $master_name
}

proc value {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc count {side class area register} {
    dict incr ::cells $side,$class
    dict set ::area $side,$class [expr {[value $::area $side,$class] + $area}]
    if {$register} {
        dict incr ::registers $side,$class
    }
}

set cells {}
set area {}
set registers {}
set unclassified {}
set master_area {}

# SYNTHESIS SIDE
foreach {name master_name} $synthesized {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell classes: no LEF view of $master_name, used by $name in $netlist"
    }
    set class [classify $name $master_name [$master isBlock]]
    if {$class eq ""} {
        lappend unclassified "$name ($master_name, synthesized)"
        continue
    }
    count synth $class [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] [is_register $master_name]
}

# LAYOUT SIDE
set instances 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    set class [classify $name $master_name [$master isBlock]]
    if {$class eq ""} {
        lappend unclassified "$name ($master_name)"
        continue
    }
    count layout $class [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] [is_register $master_name]
}

puts "database $database, $instances instances; synthesized netlist $netlist, [expr {[llength $synthesized] / 2}] cells"
if {[llength $unclassified]} {
    puts "FAIL instances in no class: [llength $unclassified], such as"
    foreach item [lrange $unclassified 0 9] {
        puts "  $item"
    }
    exit 1
}

# TABLE
set labels [list]
foreach unit $units {
    lappend labels unit:$unit "``$unit``"
}
lappend labels top {Top level, no unit in the name}
set logic_rows [dict keys $labels]
lappend labels \
    lockup {Scan lockup latches} \
    clock_tree {Clock tree buffers and inverters} \
    macro_clock {Macro clock lines} \
    clock_feed {Clock feeds and delay cells} \
    port {Port buffers} \
    enable_tree {Scan enable tree} \
    design {Slew, load, fanout and wire repair} \
    buffering {Setup repair buffers} \
    remap {Setup repair, gates rebuilt or cloned} \
    hold {Hold buffers} \
    capture_hold {Capture hold buffers} \
    antenna {Antenna repeaters and load gates} \
    diode {Antenna diodes} \
    bypass_tap {SRAM test bypass taps} \
    tie {Tie cells}
set added_rows [lrange [dict keys $labels] [llength $logic_rows] end]

proc figures {classes} {
    set figures {}
    foreach side {synth layout} {
        set total 0
        set total_area 0.0
        foreach class $classes {
            incr total [value $::cells $side,$class]
            set total_area [expr {$total_area + [value $::area $side,$class]}]
        }
        lappend figures $total $total_area
    }
    set layout_registers 0
    foreach class $classes {
        incr layout_registers [value $::registers layout,$class]
    }
    lassign $figures synth_cells synth_area layout_cells layout_area
    return [list $synth_cells $layout_cells [format %+d [expr {$layout_cells - $synth_cells}]] $layout_registers \
        [format %.0f $synth_area] [format %.0f $layout_area]]
}

set rows {}
lappend rows [list {**Logic from synthesis**} "" "" "" "" "" ""]
foreach class $logic_rows {
    lappend rows [concat [list [dict get $labels $class]] [figures $class]]
}
lappend rows [concat {{Logic, total}} [figures $logic_rows]]
lappend rows [list {**Cells of the layout steps**} "" "" "" "" "" ""]
foreach class $added_rows {
    lappend rows [concat [list [dict get $labels $class]] [figures $class]]
}
lappend rows [concat {{Layout steps, total}} [figures $added_rows]]
lappend rows [concat {{**Standard cells, taps and fill aside**}} [figures [concat $logic_rows $added_rows]]]
lappend rows [concat {{Tap cells}} [figures tap]]
lappend rows [concat {{Fill and decap}} [figures fill]]
lappend rows [concat {{SRAM macros}} [figures macro]]
set all_classes [concat $logic_rows $added_rows tap fill macro]
lappend rows [concat {{**All instances**}} [figures $all_classes]]

# Every class must be on a row, and the rows must add up to the database.
set listed [lindex [figures $all_classes] 1]
if {$listed != $instances} {
    puts "FAIL the table lists $listed instances, the database holds $instances"
    exit 1
}

set header {Class {Synthesis cells} {Layout cells} Change {Layout registers} {Synthesis um2} {Layout um2}}
set widths {}
foreach column {0 1 2 3 4 5 6} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {row} {
    set cells {}
    foreach value $row width $::widths index {0 1 2 3 4 5 6} {
        lappend cells [format [expr {$index ? "%${width}s" : "%-${width}s"}] $value]
    }
    string trimright [join $cells "  "]
}

set channel [open $table w]
puts $channel ".. Generated by scripts/cell_classes.tcl from $database and $netlist."
puts $channel ""
puts $channel $rule
puts $channel [line $header]
puts $channel $rule
foreach row $rows {
    puts $channel [line $row]
}
puts $channel $rule
close $channel

puts [exec cat $table]
puts "CELL CLASSES: $instances instances in [llength $all_classes] classes, written to $table"

# LIMIT
if {[info exists ::env(CELL_LIMIT)] && $::env(CELL_LIMIT) ne ""} {
    set standard [lindex [figures [concat $logic_rows $added_rows]] 1]
    if {$standard > $::env(CELL_LIMIT)} {
        puts "CELL COUNT FAIL: $standard standard cells in the layout, taps and fill aside, over the limit of $::env(CELL_LIMIT)"
        exit 1
    }
    puts "CELL COUNT PASS: $standard standard cells in the layout, taps and fill aside, within $::env(CELL_LIMIT)"
}
