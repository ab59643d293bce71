source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [glob $build/kit/*.lef] {
    read_lef $lef
}
read_libraries
read_verilog $build/synth/$design.v
link_design $design
read_sdc $sdc
run_hook floorplan

# DIE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_target [expr {$cell_area / $utilization}]

# The die is width:height = die_aspect around a core of whole rows and sites.
set library [lindex [[ord::get_db] getLibs] 0]
set row_height [expr {[[$library findSite $site] getHeight] / double($dbu)}]
set site_width [expr {[[$library findSite $site] getWidth] / double($dbu)}]
set core_stretch [expr {3 * $core_margin_y - 2 * $core_margin_x}]
set core_height [expr {(-$core_stretch + sqrt($core_stretch ** 2 + 4 * $die_aspect * $core_target)) / (2 * $die_aspect)}]
set rows [expr {round($core_height / $row_height)}]

# The north row's pin edge lies on the same grid as the south row's, so a few rows either way are tried.
set sram_height [expr {[[[ord::get_db] findMaster [lindex $sram_masters 0]] getHeight] / double($dbu)}]
set best {}
for {set try [expr {$rows - 4}]} {$try <= $rows + 4} {incr try} {
    set edge [expr {$core_margin_y + $try * $row_height - $sram_height}]
    set miss [expr {fmod($edge - $pin_edge_offset + 100 * $pin_edge_pitch, $pin_edge_pitch)}]
    set miss [expr {min($miss, $pin_edge_pitch - $miss) + 0.01 * abs($try - $rows)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $try $miss]
    }
}
set rows [lindex $best 0]
set core_height [expr {$rows * $row_height}]
set sites [expr {round(($die_aspect * ($core_height + 2 * $core_margin_y) - 2 * $core_margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "floorplan: cells and macros [format %.0f $cell_area] um2, core [format %.2f $core_width] x [format %.2f $core_height], die [format %.2f $die_width] x [format %.2f $die_height], utilization [format %.2f [expr {100 * $cell_area / $core_width / $core_height}]]%"

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# MACROS
proc macros_named {pattern master} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    set names [lsort -dictionary [lmap inst $found { $inst getName }]]
    lmap name $names { [ord::get_db_block] findInst $name }
}

proc place_at {inst x y orient} {
    set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $x
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc on_pin_grid {y} {
    set base [expr {floor(($y - $::pin_edge_offset) / $::pin_edge_pitch) * $::pin_edge_pitch + $::pin_edge_offset}]
    expr {$y - $base < $::pin_edge_pitch / 2 ? $base : $base + $::pin_edge_pitch}
}

set ring_l1 [macros_named u_ring_l1* [lindex $sram_masters 0]]
set ring_l5 [macros_named u_ring_l5* [lindex $sram_masters 0]]
set contexts [macros_named * [lindex $sram_masters 1]]
if {[llength $ring_l1] != 2 || [llength $ring_l5] != 5 || [llength $contexts] != 2} {
    error "floorplan: expected 2 L1, 5 L5 and 2 context macros, found [llength $ring_l1], [llength $ring_l5] and [llength $contexts]"
}

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
lassign [size_of [lindex $ring_l1 0]] ring_width ring_height
lassign [size_of [lindex $contexts 0]] context_width context_height

# North row: L5 banks 0 to 3 from the west, port 0 facing south.
set x $core_left
foreach inst [lrange $ring_l5 0 3] {
    set x [expr {[place_at $inst $x [expr {$core_top - $ring_height}] R0] + $ring_width + $macro_spacing}]
}

# L1 bank 0 in the south-west corner, port 0 facing north, and L5 bank 4 in the south-east corner. The gate between
# them opens the band onto the south edge, where the clock pins enter straight into the logic.
set band_bottom [expr {$core_bottom + $ring_height}]
set band_top [expr {$core_top - $ring_height}]
place_at [lindex $ring_l1 0] $core_left $core_bottom MX
set channel_left [expr {$core_left + $ring_width}]
set channel_right [place_at [lindex $ring_l5 4] [expr {$core_right - $ring_width}] $core_bottom MX]
set gate_centre [expr {($channel_left + $macro_spacing + $channel_right) / 2}]

# L1 bank 1 at the west edge above the lane channel, port 0 facing south into it, across from bank 0.
set l1_upper_y [on_pin_grid [expr {$band_bottom + $lane_channel}]]
place_at [lindex $ring_l1 1] $core_left $l1_upper_y R0

# Context RAMs side by side in the east third of the logic band, low in it beside the gate, where the engine gathers
# round them and the clock pins.
set context_y [on_pin_grid [expr {$band_bottom + $context_rise}]]
set x [expr {$core_right - $context_east_room - 2 * $context_width - $context_spacing}]
foreach inst $contexts {
    set x [expr {[place_at $inst $x $context_y R0] + $context_width + $context_spacing}]
}

# MACRO CHECK
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: $name is not placed"
    }
    if {[$box xMin] < $core_left * $dbu - 1 || [$box yMin] < $core_bottom * $dbu - 1
        || [$box xMax] > $core_right * $dbu + 1 || [$box yMax] > $core_top * $dbu + 1} {
        error "floorplan: $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "floorplan: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "floorplan: $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CHANNEL BLOCKAGES
# The placer would fill the channels between neighbouring macros, and global routing then overflows at their mouths.
proc block_soft {x1 y1 x2 y2} {
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]
    set blockage [odb::dbBlockage_create $::block {*}$box]
    $blockage setSoft
}

proc block_between {left right y1 y2} {
    set a [$left getBBox]
    set b [$right getBBox]
    block_soft [expr {[$a xMax] / double($::dbu)}] $y1 [expr {[$b xMin] / double($::dbu)}] $y2
}

set north_mouth [expr {$core_top - $ring_height - $channel_mouth}]
foreach left [lrange $ring_l5 0 2] right [lrange $ring_l5 1 3] {
    block_between $left $right $north_mouth $core_top
}
block_between [lindex $contexts 0] [lindex $contexts 1] [expr {$context_y - $channel_mouth}] [expr {$context_y + $context_height + $channel_mouth}]

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set band_low [expr {$band_bottom + $macro_halo}]
set west_pins {l1_clk l1_rst_n l1_epoch l1_data[0] l1_data[1] l5_clk l5_rst_n l5_epoch l5_data[0] l5_data[1]}
set east_pins [concat host_clk host_rst_n host_req host_we host_ack res_valid res_ready res_last \
    [lmap bit [lsort -dictionary [lmap port [[ord::get_db_block] getBTerms] { $port getName }]] {
        if {[regexp {^(host_addr|host_wdata|host_rdata|res_data)\[} $bit]} { set bit } else continue
    }]]
# The lane pins sit low on the west edge beside the lane fence, and the result stream and register port low on the east
# edge, level with the logic. The clock, reset and scan pins sit together in the middle of the gate, by the roots of
# the core tree and of the reset and scan enable trees that they feed.
set south_pins [concat core_clk scan_clk core_rst_n scan_mode scan_en \
    [lmap index {0 1 2 3 4 5 6 7} { format {scan_in[%d]} $index }] [lmap index {0 1 2 3 4 5 6 7} { format {scan_out[%d]} $index }]]
set_io_pin_constraint -pin_names $west_pins -region left:[format %.2f $band_low]-[format %.2f [expr {$band_low + $west_pin_span}]]
set_io_pin_constraint -pin_names $east_pins -region right:[format %.2f $band_low]-[format %.2f [expr {$band_low + $east_pin_span}]]
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[format %.2f [expr {$gate_centre - $south_pin_span / 2}]]-[format %.2f [expr {$gate_centre + $south_pin_span / 2}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# LANE FENCE
# The registers of the two lane clocks and the lanes' clock muxes stay in one fence in the lane channel between the
# L1 banks, level with the lane pins and beside the logic. Their trees then span the fence alone. The FIFOs' read sides
# and capture run on core_clk and are left to the placer, since at the west edge they would widen the core tree.
set fence_left [expr {$core_left + $lane_fence_offset}]
set fence_bottom [expr {$band_low + 5}]
set fence_box [list $fence_left $fence_bottom [expr {$fence_left + $lane_fence_width}] [expr {$fence_bottom + $lane_fence_height}]]
set fence [odb::dbRegion_create $block lane_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence {*}[lmap value $fence_box { expr {round($value * $dbu)} }]
set fenced 0
foreach domain {l1 l5} {
    set net [[[$block findInst u_${domain}_clk_mux.u_mux] findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $fence addInst [$iterm getInst]
            incr fenced
        }
    }
}
foreach domain {l1 l5} {
    $fence addInst [$block findInst u_${domain}_clk_mux.u_mux]
}
puts "floorplan: $fenced lane registers and the two lane clock muxes fenced in the lane channel"

save_stage floorplan
