# Clock tree under each root mux and clock gate
source $::env(FLOW_DIR)/scripts/corners.tcl

load_corner $::env(IN)
set reports $::env(REPORT_DIR)
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock root muxes beside their pins, so that the tree starts at the die
# edge and not wherever the placer drew the mux toward its loads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bottom [[$block getCoreArea] yMin]
set muxes {}
foreach port {clk_core clk_cfg clk_up0_rx clk_up1_rx clk_up_tx} {
    set term [$block findBTerm $port]
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    set mux {}
    foreach iterm [[$term getNet] getITerms] {
        if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
            set mux [$iterm getInst]
        }
    }
    if {$mux eq ""} {
        error "no clock mux on $port"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
    $mux setLocation [expr {$x / 460 * 460}] $row_bottom
    $mux setPlacementStatus PLACED
    lappend muxes $mux
    puts [format "%s mux %s at %.2f %.2f" $port [$mux getName] [expr {$x / double($dbu)}] [expr {$row_bottom / double($dbu)}]]
}
detailed_placement

# The tree builder moves a root driver toward its sinks unless it is fixed
foreach mux $muxes {
    $mux setPlacementStatus FIRM
}

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
    -balance_levels -repair_clock_nets -apply_ndr none
detailed_placement
check_placement -verbose

# Repair follows in new sessions, which read the constraints with the tree built
write_db $::env(OUT)
