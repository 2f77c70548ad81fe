# Settings shared by both modes of npv_gateway

# Queries that must find something: an empty result is an error, so that a
# renamed register can't leave an exception silently unused
proc must_find {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set matches [get_$kind $pattern]
        if {![llength $matches]} {
            error "no $kind match $pattern"
        }
        lappend found {*}$matches
    }
    return $found
}

# Pins of the registers whose full names match a regular expression
proc register_pins {pin_name expression} {
    set cells {}
    foreach cell [get_cells *] {
        if {[regexp -- $expression [get_full_name $cell]] && [regexp {__s?e?df} [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "no registers match $expression"
    }
    return [get_pins -of_objects $cells -filter "lib_pin_name == $pin_name"]
}

proc propagate_after_tree {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Boundary: the neighbours drive with buf_2 and load every output with 10 fF
proc set_boundary {} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
    set_load 0.010 [all_outputs]
}

# Derates for on-chip variation: 5% on cells and nets, 10% on the SRAMs,
# whose only view is typical
proc set_derates {} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set srams [must_find lib_cells */sky130_sram_*]
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# Transition limit for every net. The SRAM views lose their 0.04 ns pin
# limit in the flow's copy, so their inputs are held to this one.
proc set_transition_limit {} {
    set_max_transition 1.5 [current_design]
}
