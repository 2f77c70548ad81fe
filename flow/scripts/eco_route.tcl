# Diodes and the detailed route after the timing ECO. Only the nets that
# the ECO sessions or the diodes touched are routed again; every other
# wire stays as the first route left it.
#
# route-10's ECO trial stopped here on DRT-1010, and once every wire with
# an extended point had been removed, the router laid the whole design
# again over the old wiring (runs/12_closure.rst). The router misreads two
# forms of its own wire: an extended point after a turn (DRT-1010) and a
# non-zero extension, whose segment it drops without a warning. Both are
# rewritten with the same geometry (mend_extended_wires), and each net
# keeps the guides of the global route, without which a net near a marker
# is never repaired.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 12}]
read_technology
read_db $::env(IN)
set reports $::env(REPORT_DIR)

set_routing_layers -signal met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

# Diodes for the nets over the antenna rule on the wiring read, with every
# other cell held in place
set places [net_pin_places]
global_route -start_incremental
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set violations [check_antennas -report_file $reports/eco_route_antennas_before.rpt]
if {$violations > 0} {
    repair_antennas -iterations 1 -ratio_margin 20
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set touched [touched_nets $places]
set unrouted [destroy_wires $touched]
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt

lassign [mend_extended_wires] rewritten dropped
set unguided [unguided_nets]
set file [open $reports/eco_route_summary.txt w]
puts $file "$violations nets over an antenna rule on the wiring read"
puts $file "[dict size $touched] nets touched by diodes, $unrouted of them routed before"
puts $file "$rewritten wires with extended points rewritten, $dropped unrouted"
puts $file "$unguided unrouted nets without a guide"
close $file
if {$unguided} {
    error "$unguided unrouted nets have no guide and would stay open"
}

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_route_antennas_after.rpt

write_db $::env(OUT)
