# Reset release at each synchronizer's asynchronously reset flops
source $::env(FLOW_DIR)/scripts/corners.tcl

set ::env(SDC) constraints/func.sdc
set ::clock_tree_built 1
load_corner $::env(ODB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# A bad input for the check to fail on
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# Second stages of the synchronizers. The release counts from the
# synchronizer's own clock edge and must reach every pin within one period.
set synchronizers {}
foreach cell [get_cells *] {
    if {[regexp {reset\w*\.sync_n\$_DFF_} [get_full_name $cell]]} {
        lappend synchronizers $cell
    }
}
if {![llength $synchronizers]} {
    error "no reset synchronizer found"
}

set failures 0
set file [open $::env(REPORT) w]
puts $file "Reset release, [expr {$routed ? {extracted} : {placement}}] parasitics"
puts $file ""
puts $file [format "%-34s %-7s %-13s %6s %10s %9s %11s %10s  %s" synchronizer clock corner pins release_ns period_ns recovery_ns removal_ns result]
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $synchronizers] {
    set name [regsub {\.sync_n\$_DFF_\w+$} [get_full_name $cell] {}]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clock [get_property $clock_pin clocks]
    if {[llength $clock] != 1} {
        error "$name has [llength $clock] clocks"
    }
    set period [get_property $clock period]
    set launch [get_property $clock_pin arrival_max_rise]
    set pins 0
    set arrival 0.0
    set recovery 1e9
    foreach end [find_timing_paths -from $clock_pin -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end check_role] ne "recovery"} continue
        incr pins
        set arrival [expr {max($arrival, [sta::time_sta_ui [$end data_arrival_time]] - $launch)}]
        set recovery [expr {min($recovery, [sta::time_sta_ui [$end slack]])}]
    }
    set removal 1e9
    set removal_pins 0
    foreach end [find_timing_paths -from $clock_pin -path_delay min \
                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end check_role] ne "removal"} continue
        incr removal_pins
        set removal [expr {min($removal, [sta::time_sta_ui [$end slack]])}]
    }
    set result PASS
    if {!$pins || !$removal_pins || $arrival > $period || $recovery < 0 || $removal < 0} {
        set result FAIL
        incr failures
    }
    puts $file [format "%-34s %-7s %-13s %6d %10.3f %9.2f %11.3f %10.3f  %s" $name [get_name $clock] \
        $corner_name $pins $arrival $period $recovery $removal $result]
}
close $file

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failures} {
    error "$failures synchronizers miss the release limits"
}
