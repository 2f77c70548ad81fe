# Global route on met1 to met4, repair on its parasitics, antenna repair
source $::env(FLOW_DIR)/scripts/corners.tcl

set ::clock_tree_built 1
load_corner $::env(IN)
set reports $::env(REPORT_DIR)
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Signals on met1 to met4 and the clock on met3 and met4; met4 and met5
# carry the grid. The lower layers lose most of their tracks to pins and
# rails, so they are derated more.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/grt_congestion.rpt

estimate_parasitics -global_routing
report_slack_table $reports/grt_before_repair_$corner.txt "Global route, before repair, global route parasitics"

# Repair on global route parasitics, routing only what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# Antennas, with margin for the SRAM pins whose views carry no antenna data
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_slack_table $reports/grt_timing_$corner.txt "After global route and repair, global route parasitics, 5% derates (10% on the SRAMs)"
report_area $reports/grt_area.txt
check_antennas -report_file $reports/grt_antennas.rpt

write_db $::env(OUT)
