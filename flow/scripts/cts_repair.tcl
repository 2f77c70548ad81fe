# Repair after the clock tree, with port budgets from the tree. The slow
# corner repairs slew, setup and hold; the fast corner then repairs hold.
source $::env(FLOW_DIR)/scripts/corners.tcl

set ::clock_tree_built 1
load_corner $::env(IN)
set reports $::env(REPORT_DIR)
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Scan shift is repaired for hold alone: its setup has the 40 ns period
set shift [string match *scan_shift* $::env(SDC)]

estimate_parasitics -placement
report_slack_table $reports/cts_before_repair_[expr {$shift ? "scan_shift_" : ""}]$corner.txt "Clock tree built, before repair, placement parasitics"

if {$corner eq "slow" && !$shift} {
    repair_design
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 8
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack_table $reports/cts_timing_[expr {$shift ? "scan_shift_" : ""}]$corner.txt "After the clock tree and repair, placement parasitics, 5% derates (10% on the SRAMs)"
report_area $reports/cts_area.txt

write_db $::env(OUT)
