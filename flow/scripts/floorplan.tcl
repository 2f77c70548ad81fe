# Floorplan: outline, macro grid, rows and taps, pins, channel blockages
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/floorplan_settings.tcl

read_technology
read_timing_views
read_verilog $::env(NETLIST)
link_design npv_gateway

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Outline: logic strips, three macro columns and two channels across,
# three macro rows and four channels up, the cfg logic in the southern one
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_x0 + $core_width + $die_margin_x}] [expr {$core_y0 + $core_height + $die_margin_y}]] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
    -site unithd
source $platform_dir/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master and by the unit that owns them
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master $pattern: [llength $found] instances match, expected 1"
    }
    return [lindex $found 0]
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [llength $macro_grid]} {
    error "$macro_count macros in the netlist, [llength $macro_grid] in the grid"
}

# Column left edges, west to east, with equal logic strips outside them
set strip [expr {($core_right - $core_left - [tcl::mathop::+ {*}$column_width] - 2 * $channel_vertical) / 2}]
puts [format "logic strips %.1f um" $strip]
set column_left {}
set x [expr {$core_left + $strip}]
foreach width $column_width {
    lappend column_left $x
    set x [expr {$x + $width + $channel_vertical}]
}

# Row top edges, north to south, below the north channel; macros hang
# from them. The SRAMs' top-edge pins are 1.06 um tall. With a top edge
# 1.3 um above a multiple of 6.9 um, the global route's tile, each pin
# lies wholly in the tile above the edge, which has tracks; at 0.8 um
# the placed edges came out 0.89 to 1.15 um above, and the pins of the
# two upper rows reached into the blocked tile below and overflowed
# there (runs/10_scan_nets.rst).
set row_top {}
set y [expr {$core_top - $channel_north}]
foreach height $row_height {
    lappend row_top [expr {floor(($y - 1.3) / 6.9) * 6.9 + 1.3}]
    set y [expr {$y - $height - $channel_between}]
}

foreach entry $macro_grid {
    lassign $entry role master pattern column row orientation
    set inst [find_macro $master $pattern]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {round([lindex $column_left $column] / 0.46) * 0.46}]
    set y [expr {[lindex $row_top $row] - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro %-18s %-45s %s at %.2f %.2f" $role [$inst getName] $orientation $x $y]
}

# Rows stop short of each macro by its halo, then taps every 14 um
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Soft blockages over the vertical channels beside the macros, whose mouths
# overflow in global routing once the placer fills them with logic
foreach row {0 1 2} {
    set top [lindex $row_top $row]
    set bottom [expr {$top - [lindex $row_height $row]}]
    foreach column {0 1} {
        set left [expr {[lindex $column_left $column] + [lindex $column_width $column] + $macro_halo}]
        set right [expr {[lindex $column_left [expr {$column + 1}]] - $macro_halo}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}

# Soft blockages at the crossroads, where each vertical channel meets the
# horizontal channels above and below its rows
foreach column {0 1} {
    set left [expr {[lindex $column_left $column] + [lindex $column_width $column] - $crossroads_margin}]
    set right [expr {[lindex $column_left [expr {$column + 1}]] + $crossroads_margin}]
    set tops [list $core_top]
    set bottoms {}
    foreach row {0 1 2} {
        set top [lindex $row_top $row]
        lappend bottoms $top
        lappend tops [expr {$top - [lindex $row_height $row]}]
    }
    lappend bottoms $core_bottom
    foreach top $tops bottom $bottoms {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($left * $dbu)}] [expr {round(($bottom + $macro_halo) * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round(($top - $macro_halo) * $dbu)}]]
        $blockage setSoft
    }
}

# Soft blockages over the channels between the rows
foreach row {0 1} {
    set top [expr {[lindex $row_top $row] - [lindex $row_height $row] - $macro_halo}]
    set bottom [expr {[lindex $row_top [expr {$row + 1}]] + $macro_halo}]
    set first [lindex $open_tunnel_columns 0]
    set last [lindex $open_tunnel_columns end]
    set left [expr {[lindex $column_left $first] - $macro_halo}]
    set right [expr {[lindex $column_left $last] + [lindex $column_width $last] + $macro_halo}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# The south channel, walled by the bottom row and the die edge, keeps no
# logic but at its west end, under the first 500 um of the bottom row,
# where the cfg logic sits beside its pins: packed with the cfg logic and
# the buffer write ports' logic it overflowed in global route
# (runs/08_floorplan.rst)
set bottom_row_bottom [expr {[lindex $row_top end] - [lindex $row_height end]}]
create_blockage -region [list [expr {[lindex $column_left 0] + 500.0}] $core_bottom \
    [expr {[lindex $column_left end] + [lindex $column_width end]}] [expr {$bottom_row_bottom - $macro_halo}]] -soft

# Pins
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre [expr {$die_width / 2}]

proc pins {pattern} {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
        error "no port matches $pattern"
    }
    return $ports
}

proc fix_pin {name x layer} {
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
}

# Clock roots: core and scan side by side at the south centre for the scan
# mux, the uplink clocks at the east end of the south edge
fix_pin clk_core [expr {$centre - 2.3}] met2
fix_pin clk_scan [expr {$centre + 2.3}] met2
fix_pin clk_up_tx [expr {$die_width - 60.03}] met2
fix_pin clk_up1_rx [expr {$die_width - 80.27}] met2
fix_pin clk_up0_rx [expr {$die_width - 100.05}] met2

# Server port on the west
set_io_pin_constraint -group -order -pin_names [pins srv_in_*] \
    -region left:[expr {$die_height * 0.5}]-[expr {$die_height - 40}]
set_io_pin_constraint -group -order -pin_names [pins srv_out_*] \
    -region left:40-[expr {$die_height * 0.5}]

# Uplinks on the east, uplink 0 to the north
set_io_pin_constraint -group -order -pin_names [concat [pins up0_rx_*] [pins up0_tx_*]] \
    -region right:[expr {$die_height * 0.55}]-[expr {$die_height - 40}]
set_io_pin_constraint -group -order -pin_names [concat [pins up1_rx_*] [pins up1_tx_*]] \
    -region right:[expr {[lindex $row_top end] - [lindex $row_height end] + 20}]-[expr {$die_height * 0.45}]

# AXI4-Lite, resets and test on the south
set_io_pin_constraint -group -order -pin_names [concat clk_cfg rst_cfg_n [pins cfg_*]] \
    -region bottom:40-[expr {$centre - 100}]
set_io_pin_constraint -pin_names {rst_core_n test_mode scan_en} \
    -region bottom:[expr {$centre - 60}]-[expr {$centre + 60}]
set_io_pin_constraint -pin_names [concat [pins scan_in*] [pins scan_out*]] \
    -region bottom:[expr {$centre + 100}]-[expr {$die_width - 400}]
set_io_pin_constraint -pin_names {rst_up0_rx_n rst_up1_rx_n rst_up_tx_n} \
    -region bottom:[expr {$die_width - 200}]-[expr {$die_width - 120}]

# Pins 6 um apart, so that a 64-bit bus's wires spread over 400 um of the
# strip behind it rather than packing 130 um
place_pins -hor_layers met3 -ver_layers met2 -min_distance 6 -corner_avoidance 40

# Starting utilization: synthesized cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "core_um %.2f x %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "cell_area_um2 %.0f (with taps)" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [format "starting utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(OUT)
