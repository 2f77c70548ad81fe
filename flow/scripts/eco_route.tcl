# Detailed route of the whole design again after the timing ECO.
#
# Every signal wire is taken off and the design is routed again from its
# guides. The nets that the ECO sessions rebuilt (NETS, the last session's
# list) get new guides from an incremental global route; every other net
# keeps the guides of the global route stage, with the layer changes that
# its antenna repair made there. A fresh global route of the whole design
# in their place left 999 nets over the antenna rule after the detailed
# route, against 314 on route-13, and with the clock nets laid anew setup
# fell to -3.453 ns and hold to -1.785 ns on 795 endpoints at the slow
# corner (the first try of route-15, runs/16_eco_spef.rst). Rerouting only the rebuilt nets, with the other
# wires kept, stopped on the router's own wires: DRT-1010 on wires that it
# misreads, and DRT-1231 where an old wire enters a pin away from its
# freshly computed access points across a worker's edge, even on pins
# that the ECO had not touched (runs/15_eco_reroute.rst). The diodes of
# the repair at global route stay, and antenna rounds follow the route.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 12}]
read_technology
read_db $::env(IN)
set reports $::env(REPORT_DIR)
# A later pass (ECO_PASS 2) names its reports apart from the first's
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set prefix [expr {$pass > 1 ? "eco${pass}_route" : "eco_route"}]

set all {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        dict set all [$net getName] $net
    }
}
set cleared [destroy_wires $all]

reroute_settings

# The global router of a new session starts with no routes: the guides in
# the database are read back into it (reload_guides). It then lays again
# each net created while the incremental route is open, so each rebuilt
# net is made anew under its own name (remake_nets). Nets that a session
# removed are gone and are skipped.
set block [ord::get_db_block]
reload_guides $reports/${prefix}_[pid].guide

set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file
global_route -start_incremental -allow_congestion
set relaid [remake_nets $names]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${prefix}_congestion.rpt

set unguided [unguided_nets]
set file [open $reports/${prefix}_summary.txt w]
puts $file "$cleared wires taken off, every signal net routed again from its guides"
puts $file "[llength $names] nets listed by the ECO sessions, $relaid of them in the design given new guides"
puts $file "$unguided unrouted nets without a guide"
close $file
if {$unguided} {
    error "$unguided unrouted nets have no guide and would stay open"
}

detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1
set first [file rootname $::env(OUT)]_first.odb
write_db $first

# Diodes for the nets over the antenna rule, then an incremental detailed
# route in this session, whose router takes in the new cells as changes,
# for up to ECO_ANTENNA_ROUNDS rounds (1 by default). Without
# -allow_congestion, the repair's own incremental global route marked the
# guides congested and the router refused them (DRT-0352). A round that stops
# with an error leaves the route before it as the stage's result, and the
# summary says so.
set limit [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 1}]
set file [open $reports/${prefix}_antenna_rounds.txt w]
set result $::env(OUT)
for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $reports/${prefix}_antennas_round_$round.rpt]
    puts $file "after route [expr {$round - 1}]: $violations nets over an antenna rule"
    flush $file
    if {$violations == 0 || $round > $limit} break
    if {[catch {
        repair_antennas -iterations 1 -ratio_margin 20 -allow_congestion
        detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1
    } message]} {
        puts $file "round $round stopped: $message; the route before it stands"
        set result $first
        break
    }
}
close $file
if {$result eq $first} {
    file copy -force $first $::env(OUT)
} else {
    write_db $::env(OUT)
}
