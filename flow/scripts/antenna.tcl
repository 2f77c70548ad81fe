# Antenna repair on the routed design: diodes beside the gates of each
# violating net, then an incremental detailed route, for up to five rounds
source $::env(FLOW_DIR)/platform.tcl

set_thread_count 12
read_technology
read_db $::env(IN)
set reports $::env(REPORT_DIR)

set_routing_layers -signal met1-met4
# ANTENNA_ROUNDS=0 checks without repairing: a repair after routing can
# move cells under finished wiring (DRT-1231 on route-9, runs/11_route.rst)
set limit [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 5}]
set rounds 0
set file [open $reports/antenna_rounds.txt w]
while 1 {
    set violations [check_antennas -report_file $reports/antenna_round_$rounds.rpt]
    puts $file "round $rounds: $violations nets in violation"
    flush $file
    if {$violations == 0 || $rounds >= $limit} break
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_route -output_drc $reports/antenna_drc.rpt -verbose 1
    incr rounds
}
close $file

write_db $::env(OUT)
