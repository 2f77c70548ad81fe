# npv_gateway scan shift mode
source [file join [file dirname [info script]] common.sdc]

# The tester clock reaches every register through the clock root muxes
create_clock -name scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]
propagate_after_tree

# Shift: clock muxes on clk_scan, gates open, resets held off, SRAMs deselected
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_boundary
set_derates
set_transition_limit

source /opt/signoff/sdc.tcl

# The tester drives and strobes every pin on the scan clock, a quarter of
# the period from its edge
set tester_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(clk_|rst_|test_mode$|scan_en$)} $name]} continue
    lappend tester_inputs $port
}
set tester_outputs [all_outputs]
set outside [at_mean_arrival scan]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

# Reset inputs stay asynchronous where they reach past the test_mode hold
set reset_ports [must_find ports {rst_core_n rst_cfg_n rst_up0_rx_n rst_up1_rx_n rst_up_tx_n}]
set_max_delay -ignore_clock_latency 12.0 -from $reset_ports
set_false_path -hold -from $reset_ports
