# Global route on met1 to met4, repair on its parasitics, antenna repair
source $::env(FLOW_DIR)/scripts/corners.tcl

set ::clock_tree_built 1
load_corner $::env(IN)
set reports $::env(REPORT_DIR)
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Signals on met1 to met4 and the clock on met3 and met4; met4 and met5
# carry the grid. The lower layers lose most of their tracks to pins and
# rails, so they are derated more, as in the placement's estimate.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The vertical channels hold no cells, so met2 there keeps nearly all of
# its tracks, and the buses between the south channel and the core cross
# the bottom macro row through them. Everywhere else met2 is derated to
# 0.35 for pin access, as in the placement's estimate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
}
set columns [lsort -integer -index 0 -unique $columns]
set left [$core xMin]
set edges {}
foreach column $columns {
    lassign $column column_left column_right
    if {$column_left > $left} {
        lappend edges [list $left $column_left]
    }
    set left [expr {max($left, $column_right)}]
}
set channels [lrange $edges 1 end]
if {[llength $channels] != 2} {
    error "expected two vertical channels between the macro columns, found [llength $channels]"
}
set derated_edges [concat [list [$core xMin]] [join $channels] [list [$core xMax]]]
foreach {start end} $derated_edges {
    set region [list [expr {$start / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {$end / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $region -layer met2 -adjustment 0.32
    puts "met2 derated in [format {%.1f %.1f %.1f %.1f} {*}$region]"
}
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/grt_congestion.rpt

# No timing repair here: with incremental routing, repair_design made no
# progress in ten minutes over the 81,511 nets. Timing is repaired after the
# tree on placement parasitics and after routing on extracted ones.

# No antenna repair here: the first of five rounds found 3,364 violations
# on the detoured nets, and the rerouting after each round took over ten
# minutes. The routed database is checked and the diodes go in as an ECO.

estimate_parasitics -global_routing
report_slack_table $reports/grt_timing_$corner.txt "After global route, global route parasitics, 5% derates (10% on the SRAMs)"
report_area $reports/grt_area.txt
check_antennas -report_file $reports/grt_antennas.rpt

write_db $::env(OUT)
