# Parasitics of the routed design for the timing ECO, one corner a
# session: the PDK's extraction rules for the corner (max at the slow,
# nom at the typical, min at the fast corner) and the platform's via
# resistances, written as SPEF. The database read here is not written
# back: extract_parasitics orders every wire into long paths with their
# vias inline and drops the router's patches, in a form that the router
# misreads (runs/15_eco_reroute.rst), so the ECO sessions read these
# files into a database whose wires stay as the router wrote them.
source $::env(FLOW_DIR)/scripts/corners.tcl
set_thread_count 4

set rules [dict get {slow max typical nom fast min} $::env(ECO_CORNER)]
read_db $::env(IN)
set_wire_models
# As in the ECO sessions, which must name the nets as this file does
separate_net_names
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
