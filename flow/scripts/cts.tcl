# Clock tree under each root mux and clock gate
source $::env(FLOW_DIR)/scripts/corners.tcl

load_corner $::env(IN)
set reports $::env(REPORT_DIR)
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Wide gates split by region, each copy legalized beside its flops
# (CTS_SPLIT_GATES=1). Measured on place-10 it made the tree worse, so it
# is off by default (runs/09_clock_tree.rst).
if {[info exists ::env(CTS_SPLIT_GATES)] && $::env(CTS_SPLIT_GATES)} {
    source $::env(FLOW_DIR)/scripts/split_gates.tcl
    set file [open $reports/split_gates.txt w]
    foreach line [split_clock_gates 64 500.0] {
        puts $file $line
    }
    close $file
    detailed_placement
}

set muxes [place_root_muxes]

# Each root mux drives one clkbuf_16 at its side, so that the mux sees no
# wire and the long run to the tree's centre starts from a strong driver
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set entries {}
foreach mux $muxes {
    set name [string map {_clock_mux.mux_cell {}} [$mux getName]]
    set box [$mux getBBox]
    set x [expr {[$box xMax] / double($dbu) + 2.0}]
    set y [expr {[$box yMin] / double($dbu) + 2.72}]
    set entry [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_pins [$mux getName]/X]] \
        -location [list $x $y] -buffer_name ${name}_clock_entry -net_name ${name}_clock_entry]
    lappend entries [sta::sta_to_db_inst $entry]
}
detailed_placement
foreach entry $entries {
    $entry setPlacementStatus FIRM
}

# The stock builder balances every gated branch against the slowest one
# with delay buffers. CTS_NAMED_NETS=1 names the nets below each entry
# buffer and gate instead, which builds each alone and balances none.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set named {}
if {[info exists ::env(CTS_NAMED_NETS)] && $::env(CTS_NAMED_NETS)} {
    set clock_nets {}
    foreach entry $entries {
        lappend clock_nets [[[$entry findITerm X] getNet] getName]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    set named [list -clk_nets [join $clock_nets " "]]
}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers {*}$named \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
    -repair_clock_nets -apply_ndr none
detailed_placement

# Scan shift: the scan clock reaches the five trees through the muxes' A1
# inputs, so delay cells on each A1 branch bring the trees' mid arrivals
# together in shift mode without touching the functional insertion. Tree
# delays are taken below each mux in functional mode, then the scan
# clock's arrival at each mux output with the muxes switched.
estimate_parasitics -placement
proc clock_latency_range {clock} {
    sta::with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4]
    set block [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} $text] 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $block -> shortest longest]} {
        error "no rising-edge latency for clock $clock:\n$text"
    }
    return [list $shortest $longest]
}
set tree_middle {}
foreach mux $muxes {
    set mux_name [$mux getName]
    lassign [clock_latency_range [string map {_clock_mux.mux_cell {}} $mux_name]] shortest longest
    set at_mux [get_property [get_pins $mux_name/X] arrival_max_rise]
    dict set tree_middle $mux_name [expr {($shortest + $longest) / 2.0 - $at_mux}]
}
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_balance -period 40.0 [get_ports clk_scan]
set_propagated_clock [get_clocks scan_balance]
proc scan_middle {mux_name} {
    global tree_middle
    return [expr {[get_property [get_pins $mux_name/X] arrival_max_rise] + [dict get $tree_middle $mux_name]}]
}
set target 0.0
foreach mux $muxes {
    set target [expr {max($target, [scan_middle [$mux getName]])}]
}
set file [open $reports/scan_entry.txt w]
puts $file [format "Scan entry balance, target mid arrival %.3f ns, placement parasitics, %s" $target $corner_name]
foreach mux $muxes {
    set mux_name [$mux getName]
    set box [$mux getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 5.44}]]
    set before [scan_middle $mux_name]
    set cells 0
    while {$target - [scan_middle $mux_name] > 0.25 && $cells < 12} {
        set pad scan_pad_[string map {_clock_mux.mux_cell {}} $mux_name]_$cells
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -net [get_nets -of_objects [get_pins $mux_name/A1]] \
            -load_pins [get_pins $mux_name/A1] -location $location -buffer_name $pad -net_name ${pad}_net
        estimate_parasitics -placement
        incr cells
    }
    puts $file [format "%-28s mid %.3f ns, %d delay cells, mid %.3f ns" $mux_name $before $cells [scan_middle $mux_name]]
}
close $file
detailed_placement
check_placement -verbose

# Repair follows in new sessions, which read the constraints with the tree built
write_db $::env(OUT)
