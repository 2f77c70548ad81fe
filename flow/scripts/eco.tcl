# Timing ECO on the routed design with extracted parasitics, one corner a
# session: the slow corner repairs slew, capacitance, setup and hold, the
# fast corner hold, in functional mode and then in scan shift. New and
# resized cells are legalized with every other cell locked, and their nets
# lose their wires and get guides from an incremental global route. The
# wiring of every other net stays for the next session's extraction; the
# nets that an earlier session changed have no wire and are read without
# parasitics. eco_route.tcl then adds diodes and routes the changed nets.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl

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
    repair_design
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 8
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

write_db $::env(OUT)
