# Reroute after the last hold repair on the routed result (ECO_STEP hold in
# eco.tcl): only the nets that the session rebuilt (NETS) are laid anew,
# and every other wire is kept, so that the long nets the repair did not
# touch keep their delay. A whole-design reroute after the second ECO pass
# laid one such net at twice its former delay (route-16,
# runs/17_eco_pass2.rst).
#
# The router stops with DRT-1231 where an old wire enters a pin away from
# its freshly computed access points (runs/15_eco_reroute.rst). In a trial
# on route-15, the five pins it stopped on in two runs were all
# asynchronous reset pins (RESET_B), so the wires of every net on a RESET_B pin are taken off first and those
# nets are routed again from their guides. Should the router still stop on
# a pin, that pin's net loses its wire too and the route is run again, up
# to ECO_KEEP_TRIES times (8 by default); the stage fails past that, or on
# a stop that names no pin. LOG must name this session's log, which the
# router's messages go to.
#
# The third ECO pass (ECO=3) routes its rebuilt nets the same way, under
# PREFIX (eco_hold_route by default) for its reports, and then runs up to
# ECO_ANTENNA_ROUNDS antenna rounds in the same session (none by
# default): diodes beside the gates of each net over its ratio, then an
# incremental detailed route with the same bounded retries. The router
# keeps its view of the design between calls and takes in the diodes as
# changes (detail_route.tcl).
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl
source $::env(FLOW_DIR)/scripts/antenna_fix.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
read_technology
read_db $::env(IN)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : "eco_hold_route"}]

reroute_settings

reload_guides $reports/${prefix}_[pid].guide
set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file
global_route -start_incremental -allow_congestion
set relaid [remake_nets $names]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${prefix}_congestion.rpt

set reset_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B" && [$iterm getNet] ne "NULL"} {
            dict set reset_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
set reset_cleared [destroy_wires $reset_nets]

set unguided [unguided_nets]
set summary [open $reports/${prefix}_summary.txt w]
puts $summary "[llength $names] nets listed by the sessions, $relaid of them given new guides"
puts $summary "[dict size $reset_nets] nets on RESET_B pins, $reset_cleared wires taken off"
puts $summary "$unguided unrouted nets without a guide"
flush $summary
if {$unguided} {
    error "$unguided unrouted nets have no guide and would stay open"
}

set limit [expr {[info exists ::env(ECO_KEEP_TRIES)] ? $::env(ECO_KEEP_TRIES) : 8}]
set seen 0
# Routes until the router converges; on a DRT-1231 stop, the nets of the
# pins it names lose their wires and it runs again, up to limit times
proc route_kept {what} {
    global limit seen summary block reports prefix
    for {set try 1} {1} {incr try} {
        if {![catch {detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1} message]} {
            puts $summary "$what: route $try converged"
            flush $summary
            return
        }
        puts $summary "$what: route $try stopped: $message"
        if {$try >= $limit} {
            close $summary
            error "the route stopped $try times"
        }
        # The pins named since the last stop
        set file [open $::env(LOG)]
        set text [read $file]
        close $file
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        set pins [lrange $pins $seen end]
        set seen [expr {$seen + [llength $pins]}]
        set nets {}
        foreach {line pin} $pins {
            set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
        set cleared [destroy_wires $nets]
        puts $summary "  [dict size $nets] nets named, $cleared wires taken off: [dict keys $nets]"
        flush $summary
        if {!$cleared} {
            close $summary
            error "the route stopped on no pin that a wire could be taken from"
        }
    }
}

# repair_antennas names each new diode ANTENNA_ and the count of diodes in
# the design plus one. A pass that takes diodes out (the seventh) leaves
# gaps below the highest number, so that the name exists, the diode is not
# made, and the repair stops (SIGSEGV in RepairAntennas::setDiodeLoc, in
# two trials of route-22). The diodes with numbers above the count take
# the free numbers first; a design whose diodes are numbered without gaps
# keeps every name. The names change before the first route, since the
# router keeps its own view of the design between calls and finds an
# instance by its name (DRT-0297 in the third trial, renamed between them).
proc compact_diode_names {} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            dict set taken $number $inst
        }
    }
    set count [dict size $taken]
    set free {}
    for {set number 1} {$number <= $count} {incr number} {
        if {![dict exists $taken $number]} {
            lappend free $number
        }
    }
    set high {}
    foreach number [lsort -integer -decreasing [dict keys $taken]] {
        if {$number > $count} {
            lappend high $number
        }
    }
    foreach number $free other $high {
        if {$number eq "" || $other eq ""} break
        [dict get $taken $other] rename ANTENNA_$number
    }
    return [llength $free]
}
puts $summary "[compact_diode_names] diodes renamed into free numbers below the count of diodes"
flush $summary
route_kept "first route"
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
# With ECO_ANTENNA_REPAIR=diodes (the tenth pass on), each round gives
# every pin over a rule the diodes that its ratio asks for at a margin of
# 1.2, up to eight a pin, judged on the wires as routed (antenna_fix.tcl);
# otherwise repair_antennas, which judges the global router's segments
set own [expr {[info exists ::env(ECO_ANTENNA_REPAIR)] && $::env(ECO_ANTENNA_REPAIR) eq "diodes"}]
# and with ECO_ANTENNA_MACROS=1 SRAM inputs take diodes too
set macros [expr {[info exists ::env(ECO_ANTENNA_MACROS)] && $::env(ECO_ANTENNA_MACROS)}]
for {set round 1} {1} {incr round} {
    set report [expr {$round == 1 ? "$reports/${prefix}_antennas.rpt" : "$reports/${prefix}_antennas_round_[expr {$round - 1}].rpt"}]
    if {$own} {
        set found [antenna_violations $report]
        set violations [llength [lsort -unique [lmap violation $found {dict get $violation net}]]]
    } else {
        set violations [check_antennas -report_file $report]
    }
    puts $summary "$violations nets over an antenna rule after [expr {$round - 1}] antenna rounds"
    flush $summary
    if {$violations == 0 || $round > $rounds} break
    if {$own} {
        # Inside an incremental global route, so that the nets given
        # diodes get new guides and the router lays their new pins: made
        # in plain odb alone, the diodes of a first trial were left
        # unconnected by a route that converged at once
        set counts [diode_counts $found 1.2 8 $macros]
        global_route -start_incremental -allow_congestion
        set made [insert_diodes $counts antenna_diode_]
        global_route -end_incremental -allow_congestion -congestion_report_file $reports/${prefix}_congestion_round_$round.rpt
        puts $summary "antenna round $round: [llength $made] diodes at [dict size $counts] pins"
        flush $summary
    } else {
        repair_antennas -iterations 1 -ratio_margin 20 -allow_congestion
    }
    route_kept "antenna round $round"
}
close $summary
write_db $::env(OUT)
