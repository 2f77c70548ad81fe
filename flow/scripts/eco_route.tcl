# Diodes and the detailed route after the timing ECO.
#
# By default every signal wire is taken off and the whole design is routed
# again from its guides, as the route stage does. Rerouting only the nets
# that the ECO touched (ECO_KEEP_WIRES=1) keeps the other wires, but the
# router computes every pin's access points afresh, and where an old wire
# ends on a pin whose new access points lie across a worker's edge it stops
# (DRT-1231). On route-13 that happened on pins that the ECO had not
# touched, after the wires had been rewritten in the router's own form
# (runs/15_eco_reroute.rst). The kept-wire path also rewrites the two forms
# of wire that the router misreads (mend_extended_wires, route-10's trial)
# and every wire one segment or via a path (normalize_wires).
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 12}]
read_technology
read_db $::env(IN)
set reports $::env(REPORT_DIR)
set keep [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
if {$keep} {
    lassign [normalize_wires] normalized unnormalized patches
} else {
    set all {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set all [$net getName] $net
        }
    }
    set cleared [destroy_wires $all]
}

set_routing_layers -signal met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

# Diodes for the nets over the antenna rule on the wiring read, with every
# other cell held in place, when wires are kept. A full reroute keeps the
# diodes of the repair at global route: with the wires off, a repair on
# guides added 3,733 diodes, and the incremental global route after it
# stopped on a clock net (GRT-0183).
set violations 0
set touched {}
set unrouted 0
set relaid 0
if {$keep} {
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
    # repair_antennas leaves the global route's wires on nets that had
    # none, which the router then reads as detailed wiring: the first ECO
    # reroute stopped on a pin of such a net (DRT-1231) with 41,295 markers
    # at half of its first iteration. Those wires are taken off again.
    set open_nets [unrouted_nets]
    if {$violations > 0} {
        repair_antennas -iterations 1 -ratio_margin 20
        detailed_placement
    }
    set relaid [destroy_wires $open_nets]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set touched [touched_nets $places]
    set unrouted [destroy_wires $touched]
    global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
}

lassign [mend_extended_wires] rewritten dropped
set unguided [unguided_nets]
set file [open $reports/eco_route_summary.txt w]
puts $file "$violations nets over an antenna rule on the wiring read"
puts $file "[dict size $touched] nets touched by diodes, $unrouted of them routed before"
puts $file "$relaid global-route wires taken off nets that had no wire"
puts $file "$rewritten wires with extended points rewritten, $dropped unrouted"
puts $file "$unguided unrouted nets without a guide"
if {$keep} {
    puts $file "$normalized wires rewritten one segment or via a path, $unnormalized with a rule left as read, $patches patches left out"
} else {
    puts $file "$cleared wires taken off, every signal net routed again"
}
close $file
if {$unguided} {
    error "$unguided unrouted nets have no guide and would stay open"
}

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
write_db [file rootname $::env(OUT)]_first.odb

# Rerouted nets can break the antenna rule again. Up to ECO_ANTENNA_ROUNDS
# more rounds: diodes for the nets over the rule with every
# other cell held, their nets and those of any moved cell routed again.
# A round adds cells beside routed pins, so it is a kept-wire reroute; by
# default there is none, and the antenna check of the route stands
set limit [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
set file [open $reports/eco_route_antenna_rounds.txt w]
for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $reports/eco_route_antennas_round_$round.rpt]
    puts $file "after route [expr {$round - 1}]: $violations nets over an antenna rule"
    flush $file
    if {$violations == 0 || $round > $limit} break
    # The route just written splits runs at its workers' edges, as the
    # first route did
    normalize_wires
    set places [net_pin_places]
    global_route -start_incremental
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set open_nets [unrouted_nets]
    repair_antennas -iterations 1 -ratio_margin 20
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    destroy_wires $open_nets
    set touched [touched_nets $places]
    set unrouted [destroy_wires $touched]
    global_route -end_incremental -congestion_report_file $reports/eco_route_congestion_$round.rpt
    lassign [mend_extended_wires] rewritten dropped
    set unguided [unguided_nets]
    puts $file "round $round: [dict size $touched] nets touched by diodes, $unrouted of them routed before; $rewritten wires rewritten, $dropped unrouted; $unguided without a guide"
    flush $file
    if {$unguided} {
        error "$unguided unrouted nets have no guide and would stay open"
    }
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
close $file
check_antennas -report_file $reports/eco_route_antennas_after.rpt

write_db $::env(OUT)
