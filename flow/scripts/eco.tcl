# Timing ECO on the routed design with extracted parasitics, one corner a
# session: the slow corner repairs slew, capacitance, setup and hold, the
# typical corner the registers' clock pin slew and hold, the fast corner
# hold, in functional mode; then hold at the fast, typical and slow
# corners in scan shift, whose long chain hops missed hold at every corner
# on route-13 (signoff-5: -0.332 ns at tt_025C_1v80). New and
# resized cells are legalized with every other cell locked, and their nets
# lose their wires and get guides from an incremental global route. The
# wiring of every other net stays for the next session's extraction; the
# nets that an earlier session changed have no wire and are read without
# parasitics. eco_route.tcl then adds diodes and routes the changed nets.
#
# corners.tcl knows the slow and fast corners; CORNER=typical is set up
# here on top of its fast corner: the typical library and the nominal
# extraction rules.
set typical [expr {[info exists ::env(CORNER)] && $::env(CORNER) eq "typical"}]
if {$typical} {
    set ::env(CORNER) fast
}
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl
if {$typical} {
    set corner typical
    set corner_name tt_025C_1v80
    # load_corner reads fast_lib at every corner but the slow one
    set fast_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
    proc extract_routed {} {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
        set spef $::env(REPORT_DIR)/extracted_[pid].spef
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
}

# The sign-off holds every register clock pin to 150 ps of slew at the
# typical corner. signoff-5 found 16 pins at up to 156.6 ps, all on one
# clkbuf_8 leaf of 16 flops. Each driver of a clock pin over the limit
# less a margin is sized up one step; returns the drivers resized.
proc resize_clock_drivers {limit} {
    set next {
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
        sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
        sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
        sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
        sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
        sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
        sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
        sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_2
        sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4
        sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
        sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
    }
    set drivers {}
    set over 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        incr over
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set resized {}
    foreach name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $next $master]} {
            replace_cell [get_cells $name] [dict get $next $master]
            lappend resized "$name $master"
        } else {
            puts "eco: clock driver $name ($master) has no larger size"
        }
    }
    puts "eco: $over clock pins over [expr {$limit * 1000}] ps, [llength $resized] drivers resized"
    return $resized
}

set ::clock_tree_built 1
load_corner $::env(IN)
set reports $::env(REPORT_DIR)
# Reports carry the mode and corner: func or scan_shift, from the SDC read
set mode [file rootname [file tail $::env(SDC)]]
# Twelve threads unless a trial sets THREADS; results repeat at a fixed count
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 12}]
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met1-met4

separate_net_names
set kept [keep_wires]
extract_routed
report_slack_table $reports/eco_before_${mode}_$corner.txt "Routed, before the ECO, extracted parasitics"

# Cells as they stand, to find what the repair adds or resizes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# and each net's pins, to find the nets that the repair reconnects
# without a new or resized cell on them (cloned drivers, swapped pins)
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
if {$corner eq "slow" && $mode eq "func"} {
    # With the case analysis on scan_en and test_mode lifted, as at global
    # route: the timer computes no slew on a net it holds constant
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 8
}
if {$corner eq "typical" && $mode eq "func"} {
    resize_clock_drivers 0.140
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# The nets of every new or resized cell are routed again
set nets {}
foreach inst $changed {
    add_instance_nets nets $inst
}
# and every net whose pins changed
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
destroy_wires $nets
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion_${mode}_$corner.rpt
set file [open $reports/eco_cells_${mode}_$corner.txt w]
puts $file "[llength $changed] new or resized cells, [dict size $nets] nets unrouted"
close $file

puts "eco: [restore_wires $kept] routed wires put back as the router wrote them"
write_db $::env(OUT)
