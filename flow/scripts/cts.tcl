# Clock tree under each root mux and clock gate
source $::env(FLOW_DIR)/scripts/corners.tcl

load_corner $::env(IN)
set reports $::env(REPORT_DIR)
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

place_root_muxes

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
    -repair_clock_nets -apply_ndr none
detailed_placement
check_placement -verbose

# Repair follows in new sessions, which read the constraints with the tree built
write_db $::env(OUT)
