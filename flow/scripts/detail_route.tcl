# Detailed route on met1 to met4 along the global route's guides
source $::env(FLOW_DIR)/platform.tcl

set_thread_count 12
read_db $::env(IN)
set reports $::env(REPORT_DIR)

set_routing_layers -signal met1-met4
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

write_db $::env(OUT)
