# Slew and capacitance repair and antenna diodes on global-route
# parasitics, which see
# the detours round the macros that placement's estimate misses (a nor2b_4
# drove 0.98 pF on grt-4), under incremental global routing. Hold waits for
# the ECO stage.
source $::env(FLOW_DIR)/scripts/corners.tcl

set ::clock_tree_built 1
load_corner $::env(IN)
set reports $::env(REPORT_DIR)
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

estimate_parasitics -global_routing
# Register clock pins over sign-off's slew limit are not repaired here:
# local clock buffers added by clock_sinks.tcl in this session stopped the
# repair that followed with EST-0104 (inconsistent parasitics state), with
# or without a global route of the new nets in between (runs/11_route.rst)
global_route -start_incremental
repair_design
# Setup is left to the ECO stage on extracted parasitics: on cts-9's
# database repair_timing stopped at its first move with GRT-0228 (an edge
# usage of 65535, an underflow in the incremental router), where grt-4r
# and grt-7r had run through
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_repair_congestion.rpt

# Antennas on the global route, before any wire is drawn: after detailed
# routing (route of cts-9), 1,670 nets broke the rule, and the 11,272
# diodes that a repair there placed moved cells under finished wiring, and
# the router then found pins without an access point (DRT-1231)
check_antennas -report_file $reports/grt_antennas_before.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/grt_antennas_after.rpt

estimate_parasitics -global_routing
report_slack_table $reports/grt_repair_timing_$corner.txt "After repair at global route, global route parasitics, 5% derates (10% on the SRAMs)"
report_area $reports/grt_repair_area.txt

write_db $::env(OUT)
