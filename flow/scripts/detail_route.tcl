# Detailed route on met1 to met4 along the global route's guides, then
# optional antenna repair in the same session: diodes beside the gates of
# each net over its ratio, and an incremental detailed route, for up to
# ANTENNA_DRT_ROUNDS rounds (0, the default, leaves the route as it is).
#
# The rounds run in the routing session because the router keeps its own
# view of the design between calls and takes in the new and moved cells
# as changes. A new session that reads a routed database back cannot
# reroute it on this machine (DRT-1010 on its own wires, then the whole
# design laid again over its old wiring; runs/12_closure.rst), which is
# why the antenna stage after this one only checks. On grt-11 the first
# route converged clean in 77 minutes and left 320 nets over their ratio;
# the first round placed 1,263 diodes, and its incremental route read
# 37,628 markers at its first pass and 11,840 at its third, about four
# minutes a pass, so three rounds did not fit beside the sign-off run and
# the round was stopped (runs/13_all_corner_repair.rst).
source $::env(FLOW_DIR)/platform.tcl

set_thread_count 12
read_timing_views
read_db $::env(IN)
set reports $::env(REPORT_DIR)

set_routing_layers -signal met1-met4
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
# The route before any antenna round, to restart from by hand
write_db [file rootname $::env(OUT)]_first.odb

set limit [expr {[info exists ::env(ANTENNA_DRT_ROUNDS)] ? $::env(ANTENNA_DRT_ROUNDS) : 0}]
set file [open $reports/antenna_drt_rounds.txt w]
for {set round 0} {1} {incr round} {
    set violations [check_antennas -report_file $reports/antenna_drt_round_$round.rpt]
    puts $file "round $round: $violations nets over their antenna ratio"
    flush $file
    if {$violations == 0 || $round >= $limit} break
    repair_antennas -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set markers 0
    if {[file exists $reports/route_drc.rpt]} {
        set drc [open $reports/route_drc.rpt]
        set markers [regexp -all {violation type} [read $drc]]
        close $drc
    }
    puts $file "round [expr {$round + 1}]: incremental route left $markers markers"
    flush $file
}
close $file

write_db $::env(OUT)
