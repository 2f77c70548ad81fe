# Global placement, timing-driven at the slow corner, then legalized
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl

load_checkpoint $::env(IN)
set reports $::env(REPORT_DIR)

# Constraints and macros as the floorplan left them
check_constraints
check_crossings
check_macros

# Placement
set_dont_use [get_lib_cells {*/*probe* */*lpflow* */*clkdly* */*dlygate* */*dlymetal*}]
global_placement -timing_driven -skip_initial_place -density 0.5 -pad_left 1 -pad_right 1

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Every cell's supply pins on the grid, once the cells sit in rows;
# buffers from timing-driven placement join the supplies first
global_connect
check_supplies

# Slow-corner timing with placement parasitics
estimate_parasitics -placement
set file [open $reports/place_timing.txt w]
puts $file [format "%-8s %10s %10s %10s" clock wns_ns tns_ns endpoints]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -to $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 1.0
    set total 0.0
    foreach end $ends {
        set slack [$end slack]
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {![llength $ends]} {
        puts $file [format "%-8s %10s %10s %10d" $name - - 0]
        continue
    }
    puts $file [format "%-8s %10.3f %10.3f %10d" $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $ends]]
}
close $file
report_worst_slack -max > $reports/place_worst.txt
report_tns >> $reports/place_worst.txt

# The ten worst setup paths over all clocks, start and end
set file [open $reports/place_worst_paths.txt w]
puts $file [format "%8s  %-8s %s -> %s" slack_ns capture startpoint endpoint]
foreach end [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    set pins [lreverse [[$end path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [regexp {__s?e?df} [get_property $cell ref_name]]} {
            set start $pin
            break
        }
    }
    puts $file [format "%8.3f  %-8s %s -> %s" [sta::time_sta_ui [$end slack]] [get_name [$end target_clk]] \
        [get_full_name $start] [get_full_name [lindex $pins end]]]
}
close $file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/place_paths.txt

write_db $::env(OUT)

# Congestion estimate from a global route that may overflow
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
