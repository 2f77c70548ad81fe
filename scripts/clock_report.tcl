# Clock insertion delay and skew against the specification's targets
source $::env(FLOW_DIR)/scripts/corners.tcl

set mode $::env(MODE)
set ::env(SDC) constraints/$mode.sdc
set ::clock_tree_built 1
load_corner $::env(ODB)

# Parasitics from the routed wires when there are any, else from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_routed
} else {
    estimate_parasitics -placement
}

# A bad input for the check to fail on
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# Targets from the specification: insertion and skew (ns). The scan clock
# reaches every register through the five functional trees.
set targets {core {3.5 0.6} scan {3.0 0.5}}
set default_target {3.0 0.5}

# Latency of the rising edge at the tree's sinks, as report_clock_latency
# gives it: {shortest longest skew}
proc clock_latency {clock} {
    sta::with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4]
    set block [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} $text] 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $block -> shortest longest]
        || ![regexp -line {^\s+(-?[0-9.]+)\s+skew$} $block -> skew]} {
        error "no rising-edge latency for clock $clock:\n$text"
    }
    return [list $shortest $longest $skew]
}

set failures 0
set file [open $::env(REPORT) w]
puts $file "Clock insertion and skew, mode $mode, [expr {$routed ? {extracted} : {placement}}] parasitics"
puts $file ""
puts $file [format "%-8s %-13s %9s %9s %9s %11s %9s  %s" clock corner min_ns max_ns skew_ns insertion_max skew_max result]
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [expr {[dict exists $targets $name] ? [dict get $targets $name] : $default_target}] insertion_max skew_max
    lassign [clock_latency $name] shortest longest skew
    set result PASS
    if {$longest > $insertion_max || $skew > $skew_max} {
        set result FAIL
        incr failures
    }
    puts $file [format "%-8s %-13s %9.3f %9.3f %9.3f %11.3f %9.3f  %s" $name \
        $corner_name $shortest $longest $skew $insertion_max $skew_max $result]
}
close $file

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failures} {
    error "$failures clocks miss their insertion or skew target"
}
