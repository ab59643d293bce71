set report_tag "REPAIR CAUSES"
source scripts/timing_setup.tcl

proc stop {message} {
    puts "REPAIR CAUSES FAIL: $message"
    exit 1
}

proc value {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

# INPUTS
set out $::env(CAUSE_OUT)
set stages $::env(CAUSE_STAGES)
set inputs [list $::env(CAUSE_GPL_NAMES) $::env(CAUSE_GPL_LOG) $::env(CAUSE_PLACE_LOG) $::env(CAUSE_RTL)]
foreach stage $stages {
    lappend inputs [file join $::env(CAUSE_NAMES) $stage.txt]
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "$file does not exist"
    }
}

# A SPEF of another layout reads with warnings only, so the share of unannotated drivers is held as the timing
# summary holds it.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "no annotation count in: $annotation"
}
if {$unannotated > 0.02 * [llength [get_nets *]]} {
    stop "$unannotated drivers have no parasitics in $::env(CHECK_SPEF)"
}

# UNITS
set units {}
set channel [open $::env(CAUSE_RTL)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*[A-Za-z]\w*\s+(?:#\(.*\)\s*)?(u_\w+)\s*\(} $line -> unit]} {
        lappend units $unit
    }
}
close $channel
if {![llength $units]} {
    stop "no unit instance found in $::env(CAUSE_RTL)"
}

proc unit_of {name} {
    if {[regexp {^(u_\w+)} $name -> unit] && $unit in $::units} {
        return $unit
    }
    return top
}

# REPAIR CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repair_buffer {^(rebuffer|split)\d+$}
set rebuilt_gate {^(remap|clone)\d+$}

# Buffers that other layout steps added (design repair, hold, antenna, ports) sit in the same trees, and the
# walk passes them as it passes the setup repair buffers.
set layout_buffer {^((rebuffer|split|load_slew|max_cap|max_length|fanout|wire|hold|antbuf|antload)\d+|port_buffer_\w+|(input|output)\d+)$}

proc leaf {name} {
    lindex [split $name /] end
}

set repair_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $repair_buffer [leaf $name]]} {
        set kind($name) buffer
        lappend repair_names $name
    } elseif {[regexp $rebuilt_gate [leaf $name]]} {
        set kind($name) rebuilt
        lappend repair_names $name
    }
}
if {![llength $repair_names]} {
    stop "no setup repair cell in $::env(CHECK_DB)"
}

# GLOBAL PLACEMENT REPLAY
# The replay counts only if its repair messages equal the release's, since the buffer names depend on the
# order of every earlier insertion.
proc gpl_lines {file} {
    set lines {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match {*GPL-0107*} $line]} {
            lappend lines [string trim $line]
        }
    }
    close $channel
    return $lines
}

set released [gpl_lines $::env(CAUSE_PLACE_LOG)]
set replayed [gpl_lines $::env(CAUSE_GPL_LOG)]
set replay_matches [expr {[llength $released] > 0 && $replayed eq $released}]

# STAGES
# A cell belongs to the first stage whose database holds its name.
set stage_labels [dict create \
    pdn {power grid} \
    gpl {timing-driven global placement} \
    place [expr {$replay_matches ? {placement repair} : {placement stage}}] \
    cts {post-tree repair} \
    route {route stage} \
    eco {ECO stage} \
    finish {finish stage}]
set stage_columns [dict create pdn {Power grid} gpl {Global placement} \
    place [expr {$replay_matches ? {Placement repair} : {Placement}}] cts Post-tree route Route eco ECO finish Finish]
set stage_files {}
foreach stage $stages {
    if {$stage eq "place" && $replay_matches} {
        lappend stage_files gpl $::env(CAUSE_GPL_NAMES)
    }
    lappend stage_files $stage [file join $::env(CAUSE_NAMES) $stage.txt]
}

set replay_repair 0
set replay_kept 0
foreach {stage file} $stage_files {
    set channel [open $file]
    while {[gets $channel name] >= 0} {
        if {$stage eq "gpl" && [regexp $repair_buffer [leaf $name]]} {
            set replay_name($name) 1
            incr replay_repair
        } elseif {$stage eq "place" && [info exists replay_name($name)]} {
            incr replay_kept
        }
        if {![info exists kind($name)]} {
            continue
        }
        if {![info exists cell_stage($name)]} {
            set cell_stage($name) $stage
        }
    }
    close $channel
}

set missing {}
set early {}
foreach name $repair_names {
    if {![info exists cell_stage($name)]} {
        lappend missing $name
    } elseif {$cell_stage($name) eq "pdn"} {
        lappend early $name
    }
}
if {[llength $missing]} {
    puts "REPAIR CAUSES FAIL: [llength $missing] setup repair cells are in no stage database, such as"
    foreach name [lrange $missing 0 9] {
        puts "  $name ([[[$block findInst $name] getMaster] getName])"
    }
    exit 1
}
if {[llength $early]} {
    stop "[llength $early] setup repair names are already in the power grid database, such as [lindex $early 0]"
}

# ORIGINAL NETS
# A repair buffer serves the net of the first driver above it that is not a layout buffer. A rebuilt gate is
# such a driver itself.
proc is_repeater {master_name} {
    if {![info exists ::repeater($master_name)]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set ::repeater($master_name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::repeater($master_name)
}

proc passes {inst} {
    expr {[regexp $::layout_buffer [leaf [$inst getName]]] && [is_repeater [[$inst getMaster] getName]]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return $bterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc term_name {term} {
    if {[string match *dbBTerm $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

set roots {}
set no_driver {}
foreach name $repair_names {
    set inst [$block findInst $name]
    if {$kind($name) eq "rebuilt"} {
        set driver [output_iterm $inst]
    } else {
        set driver ""
        while {1} {
            set net [input_net $inst]
            if {$net eq "" || [set driver [net_driver $net]] eq ""} {
                set driver ""
                break
            }
            if {[string match *dbBTerm $driver] || ![passes [$driver getInst]]} {
                break
            }
            set inst [$driver getInst]
        }
    }
    if {$driver eq ""} {
        lappend no_driver $name
        continue
    }
    dict set roots [term_name $driver] $driver
}
if {[llength $no_driver]} {
    stop "[llength $no_driver] setup repair cells have no driver above them, such as [lindex $no_driver 0]"
}

# TREES
proc term_point {term} {
    set box [$term getBBox]
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

proc walk {net} {
    lappend ::tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[passes $inst]} {
            set name [$inst getName]
            if {[info exists ::kind($name)]} {
                dict incr ::tree_cells $::cell_stage($name)
                incr ::tree_buffers
            } else {
                incr ::tree_others
            }
            set output [output_iterm $inst]
            if {$output ne ""} {
                walk [$output getNet]
            }
        } else {
            lappend ::tree_sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ::tree_sinks $bterm
        }
    }
}

proc is_register {master_name} {
    regexp {^sky130_fd_sc_hd__(s?e?df|dl[rx])} $master_name
}

set records {}
dict for {driver_name driver} $roots {
    set tree_nets {}
    set tree_sinks {}
    set tree_cells {}
    set tree_buffers 0
    set tree_others 0
    set rebuilt 0
    if {[string match *dbBTerm $driver]} {
        set driver_kind port
        set driver_unit port
    } else {
        set inst [$driver getInst]
        set driver_unit [unit_of [$inst getName]]
        if {[info exists kind([$inst getName])]} {
            set driver_kind rebuilt
            set rebuilt 1
            dict incr tree_cells $cell_stage([$inst getName])
        } elseif {[[$inst getMaster] isBlock]} {
            set driver_kind macro
        } elseif {[is_register [[$inst getMaster] getName]]} {
            set driver_kind register
        } else {
            set driver_kind logic
        }
    }
    walk [$driver getNet]

    set sink_units {}
    lassign [term_point $driver] x y
    set box [list $x $y $x $y]
    foreach sink $tree_sinks {
        if {[string match *dbBTerm $sink]} {
            lappend sink_units port
        } else {
            lappend sink_units [unit_of [[$sink getInst] getName]]
        }
        lassign [term_point $sink] x y
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lassign $box x0 y0 x1 y1
    set routed 0
    foreach net $tree_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed [$wire getLength]
        }
    }
    dict set records $driver_name [dict create driver_name $driver_name driver $driver kind $driver_kind unit $driver_unit \
        sink_units [join [lsort -unique $sink_units] +] fanout [llength $tree_sinks] \
        hpwl [expr {$x1 - $x0 + $y1 - $y0}] routed [expr {$routed / double($dbu)}] \
        buffers $tree_buffers rebuilt $rebuilt others $tree_others stage_cells $tree_cells]
}

# Every repair cell must land on exactly one tree.
set counted 0
dict for {driver_name record} $records {
    incr counted [expr {[dict get $record buffers] + [dict get $record rebuilt]}]
}
if {$counted != [llength $repair_names]} {
    stop "the trees hold $counted setup repair cells, the database [llength $repair_names]"
}

# WORST PATHS
# One query for each original driver pin. Cell delays of buffers and inverters count with the wires, and the
# data path runs from the path's startpoint pin, so the launch register's clock to output delay is left out.
proc sta_pin {driver} {
    if {[string match *dbBTerm $driver]} {
        return [get_ports -quiet [$driver getName]]
    }
    set name [term_name $driver]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    return $pin
}

proc is_repeater_instance {instance} {
    set ref [get_property $instance ref_name]
    is_repeater $ref
}

set unfound 0
dict for {driver_name record} $records {
    dict set records $driver_name slack ""
    dict set records $driver_name stages ""
    dict set records $driver_name share ""
    dict set records $driver_name class untimed
    dict set records $driver_name endpoint ""
    set pin [sta_pin [dict get $record driver]]
    if {$pin eq "" || $pin eq "NULL"} {
        incr unfound
        continue
    }
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        continue
    }
    set worst [lindex $ends 0]
    foreach path_end $ends {
        if {[$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    set points [$worst points]
    set start [[lindex $points 0] arrival]
    set end [[lindex $points end] arrival]
    set logic 0.0
    set stages_count 0
    set previous ""
    foreach point $points {
        set point_pin [$point pin]
        set instance [$point_pin instance]
        if {$previous ne ""} {
            lassign $previous previous_instance previous_arrival
            if {$instance eq $previous_instance && ![$point_pin is_top_level_port]} {
                if {![is_repeater_instance $instance]} {
                    set logic [expr {$logic + [$point arrival] - $previous_arrival}]
                    incr stages_count
                }
            }
        }
        set previous [list $instance [$point arrival]]
    }
    set data [expr {$end - $start}]
    dict set records $driver_name slack [expr {[$worst slack] * 1e9}]
    dict set records $driver_name stages $stages_count
    dict set records $driver_name endpoint [get_full_name [$worst pin]]
    if {$data > 0} {
        set share [expr {1.0 - $logic / $data}]
        dict set records $driver_name share $share
        dict set records $driver_name class [expr {$share >= 0.5 ? "wire" : "logic depth"}]
    }
}
if {$unfound} {
    stop "$unfound original driver pins are not found in the timer"
}

# NET TABLE
proc optional {value {empty ""}} {
    if {$value eq ""} {
        return $empty
    }
    format %.3f $value
}

set csv [file join $out repair_causes.csv]
set stage_keys [dict keys $stage_labels]
set channel [open $csv w]
puts $channel [join [concat {driver_pin driver_kind driver_unit sink_units fanout hpwl_um routed_um repair_buffers rebuilt_gates \
    other_buffers} [lmap stage $stage_keys {string cat cells_ $stage}] {slack_ns logic_stages wire_buffer_share class endpoint}] ,]
dict for {driver_name record} $records {
    set row [list [string map {\\ {}} $driver_name] [dict get $record kind] [dict get $record unit] [dict get $record sink_units] \
        [dict get $record fanout] [format %.1f [dict get $record hpwl]] [format %.1f [dict get $record routed]] \
        [dict get $record buffers] [dict get $record rebuilt] [dict get $record others]]
    foreach stage $stage_keys {
        lappend row [value [dict get $record stage_cells] $stage]
    }
    set slack [dict get $record slack]
    set share [dict get $record share]
    lappend row [optional $slack] [dict get $record stages] [optional $share] [dict get $record class] \
        [dict get $record endpoint]
    puts $channel [join $row ,]
}
close $channel

# SUMMARY
proc table {title header rows} {
    set widths {}
    for {set column 0} {$column < [llength $header]} {incr column} {
        set width [string length [lindex $header $column]]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set lines [list $title]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach value $row width $widths name $header {
            lappend cells [format [expr {[llength $cells] && $name ne "" ? "%${width}s" : "%-${width}s"}] $value]
        }
        lappend lines "  [string trimright [join $cells "  "]]"
    }
    lappend lines ""
    join $lines \n
}

# Nets and cells in each bin that the key picks for a record, with the cells of each stage.
proc binned {bins key_command} {
    set sums {}
    foreach bin $bins {
        dict set sums $bin {}
    }
    dict for {driver_name record} $::records {
        dict update sums [{*}$key_command $record] sum {
            dict incr sum nets
            dict incr sum buffers [dict get $record buffers]
            dict incr sum rebuilt [dict get $record rebuilt]
            dict for {stage cells} [dict get $record stage_cells] {
                dict incr sum $stage $cells
            }
        }
    }
    set rows {}
    dict for {bin sum} $sums {
        if {![value $sum nets] && $bin in {0 untimed}} {
            continue
        }
        set row [list $bin [value $sum nets] [value $sum buffers] [value $sum rebuilt] \
            [expr {[value $sum buffers] + [value $sum rebuilt]}]]
        foreach stage $::shown_stages {
            lappend row [value $sum $stage]
        }
        lappend rows $row
    }
    return $rows
}

proc fanout_bin {record} {
    set fanout [dict get $record fanout]
    expr {$fanout == 0 ? "0" : $fanout == 1 ? "1" : $fanout <= 4 ? "2-4" : $fanout <= 24 ? "5-24" : $fanout <= 100 ? "25-100" : ">100"}
}

proc length_bin {record} {
    set length [dict get $record hpwl]
    expr {$length < 100 ? "<100" : $length < 300 ? "100-300" : $length < 1000 ? "300-1000" : ">1000"}
}

proc class_bin {record} {
    dict get $record class
}

set slack_bins {<0 0-0.5 0.5-1 1-2 2-4 4-8 >=8 untimed}
proc slack_bin {record} {
    set slack [dict get $record slack]
    if {$slack eq ""} {
        return untimed
    }
    foreach bin {<0 0-0.5 0.5-1 1-2 2-4 4-8} limit {0 0.5 1 2 4 8} {
        if {$slack < $limit} {
            return $bin
        }
    }
    return >=8
}

proc block_bin {record} {
    if {[regexp {^(u_\w+)(?:[./](u_\w+))?} [dict get $record driver_name] -> unit block] && $block ne ""} {
        return $unit/$block
    }
    dict get $record unit
}

proc unit_bin {record} {
    set sink_units [split [dict get $record sink_units] +]
    if {[llength $sink_units] > 3} {
        return "[dict get $record unit] -> [llength $sink_units] units"
    }
    return "[dict get $record unit] -> [join $sink_units +]"
}

set summary {}
lappend summary "database $::env(CHECK_DB), mode func, corner ss_100C_1v60, parasitics from $::env(CHECK_SPEF)"
set buffer_count [llength [lsearch -all [array get kind] buffer]]
lappend summary "[llength $repair_names] setup repair cells ($buffer_count buffers, [expr {[llength $repair_names] - $buffer_count}] rebuilt\
    gates) on [dict size $records] original nets"
if {$replay_matches} {
    lappend summary "global placement replay: its [llength $replayed] GPL-0107 lines equal those of $::env(CAUSE_PLACE_LOG):"
    foreach line $released {
        lappend summary "  $line"
    }
    lappend summary "  the replay holds $replay_repair setup repair buffer names, $replay_kept of them still in the placement database"
} else {
    lappend summary "global placement replay: its GPL-0107 lines differ from those of $::env(CAUSE_PLACE_LOG), so the\
        placement stage is not split"
    foreach line $released {
        lappend summary "  release: $line"
    }
    foreach line $replayed {
        lappend summary "  replay:  $line"
    }
}
lappend summary "original net: the first driver above a cell that is no buffer of the layout steps (setup repair, design\
    repair, hold, antenna, port), and every sink below it that is none"
lappend summary "class: wire where wires, buffers and inverters take at least 50% of the data path delay of the worst\
    setup path through the driver pin (startpoint pin to endpoint), logic depth otherwise"
lappend summary ""

set rows {}
set totals {0 0}
set shown_stages {}
foreach stage $stage_keys {
    set buffers 0
    set rebuilt 0
    foreach name $repair_names {
        if {$cell_stage($name) eq $stage} {
            if {$kind($name) eq "buffer"} {
                incr buffers
            } else {
                incr rebuilt
            }
        }
    }
    if {$stage in {pdn eco finish} && !($buffers + $rebuilt)} {
        continue
    }
    if {$stage eq "gpl" && !$replay_matches} {
        continue
    }
    lappend rows [list [dict get $stage_labels $stage] $buffers $rebuilt [expr {$buffers + $rebuilt}]]
    if {$buffers + $rebuilt} {
        lappend shown_stages $stage
    }
    lassign $totals total_buffers total_rebuilt
    set totals [list [incr total_buffers $buffers] [incr total_rebuilt $rebuilt]]
}
lassign $totals total_buffers total_rebuilt
lappend rows [list total $total_buffers $total_rebuilt [expr {$total_buffers + $total_rebuilt}]]
lappend summary [table "Cells by stage" {Stage Buffers Rebuilt Cells} $rows]

# The bin tables split their cells by stage, with the stages that hold any.
set cell_header {Nets Buffers Rebuilt Cells}
foreach stage $shown_stages {
    lappend cell_header [dict get $stage_columns $stage]
}
set unit_rows [lsort -integer -decreasing -index 4 [binned {} unit_bin]]
lappend summary [table "By driver unit -> sink units (15 of [llength $unit_rows] rows)" [concat {Units} $cell_header] \
    [lrange $unit_rows 0 14]]
set block_rows [lsort -integer -decreasing -index 4 [binned {} block_bin]]
lappend summary [table "By driver block, unit and the next instance level (10 of [llength $block_rows] rows)" \
    [concat {Block} $cell_header] [lrange $block_rows 0 9]]
lappend summary [table "By fanout, sinks that are no buffer" [concat {Fanout} $cell_header] [binned {0 1 2-4 5-24 25-100 >100} fanout_bin]]
lappend summary [table "By net length, half-perimeter of driver and sinks (um)" [concat {Length} $cell_header] \
    [binned {<100 100-300 300-1000 >1000} length_bin]]
lappend summary [table "By class" [concat {Class} $cell_header] [binned {wire {logic depth} untimed} class_bin]]

set rows {}
set largest 1
set slack_rows [binned $slack_bins slack_bin]
foreach row $slack_rows {
    set largest [expr {max($largest, [lindex $row 4])}]
}
foreach row $slack_rows {
    lappend rows [concat $row [string repeat # [expr {int(ceil(40.0 * [lindex $row 4] / $largest))}]]]
}
lappend summary [table "Slack of the worst path through each driver pin (ns)" [concat {Slack} $cell_header {{}}] $rows]

set rows {}
dict for {driver_name record} $records {
    lappend rows [list [string map {\\ {}} $driver_name] [dict get $record fanout] [format %.0f [dict get $record hpwl]] \
        [format %.0f [dict get $record routed]] [expr {[dict get $record buffers] + [dict get $record rebuilt]}] \
        [optional [dict get $record slack] -] [dict get $record class]]
}
lappend summary [table "Nets with the most setup repair cells" {{Driver pin} Fanout {HPWL um} {Routed um} Cells Slack Class} \
    [lrange [lsort -integer -decreasing -index 4 $rows] 0 14]]

set text [join $summary \n]
set channel [open [file join $out repair_causes.txt] w]
puts -nonewline $channel $text
close $channel
puts $text
puts "REPAIR CAUSES: [llength $repair_names] cells on [dict size $records] nets, written to $csv"
