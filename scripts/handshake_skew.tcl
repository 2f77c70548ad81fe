# Skew of the cfg and core handshake fields against their strobe
source $::env(FLOW_DIR)/platform.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# One corner a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80} $corner]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set_wire_models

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

sta::find_timing

# Earliest or latest arrival at a pin of data launched by the rising edge
# of one clock, in ns from that edge at the clock's port. Paths launched by
# the receiving side's own logic reach the same pin and are left out. The
# launching clock is read from the path's tag text, so a tag format that no
# longer parses leaves the pin without an arrival, and the check fails.
proc launched_arrival {pin clock side edges} {
    set found {}
    foreach edge $edges {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> launch]} continue
            if {$launch ne $clock} continue
            set time [sta::time_sta_ui [$path arrival]]
            set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
        }
        $paths finish
    }
    return $found
}

proc clock_pin {pin} {
    return [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
}

# Each direction: the strobe's first synchronizer flop, the registers that
# launch the fields and their width in the RTL, and the two clocks
set directions {
    request {
        strobe {registers\.request_sync\.meta\[0\]\$_DFF}
        fields {\.request_(write|address|data|strobe)(\[[0-9]+\])?\$_DFF}
        bits 51 from cfg to core
    }
    response {
        strobe {cfg_side\.core_sync\.meta\[2\]\$_DFF}
        fields {\.response_(data|code)(\[[0-9]+\])?\$_DFF}
        bits 34 from core to cfg
    }
}

# Setup and hold window of the scan flops, the widest in the ss table
set flop_window 3.0

set failures 0
set rows {}
set bit_arrivals {}
set errors {}
foreach {direction settings} $directions {
    dict with settings {}
    set problems {}

    # Strobe at the first synchronizer flop, rising
    set strobe_pin [register_pins D $strobe]
    if {[llength $strobe_pin] != 1} {
        error "$direction: [llength $strobe_pin] pins match the strobe's first flop"
    }
    set strobe_min [launched_arrival $strobe_pin $from min rise]
    set strobe_max [launched_arrival $strobe_pin $from max rise]
    if {$strobe_min eq ""} {
        lappend problems "no strobe from $from at [get_full_name $strobe_pin]"
    }

    # Field bits at their capture flops in the receiving domain
    set field_clocks [register_pins CLK $fields]
    if {[llength $field_clocks] != $bits} {
        lappend problems "[llength $field_clocks] field registers, $bits expected"
    }
    set capture_pins {}
    set data_min ""
    set data_max ""
    set arrivals {}
    foreach field_clock $field_clocks {
        set field [regsub {\$_DFF\w*/CLK$} [get_full_name $field_clock] {}]
        set captures 0
        foreach end [find_timing_paths -from $field_clock -to [get_clocks $to] -path_delay max \
                         -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [$end pin]
            if {[get_property $pin lib_pin_name] ne "D"} continue
            set early [launched_arrival $pin $from min {rise fall}]
            set late [launched_arrival $pin $from max {rise fall}]
            if {$early eq "" || $late eq ""} {
                lappend problems "no arrival from $from at [get_full_name $pin]"
                continue
            }
            incr captures
            lappend capture_pins $pin
            lappend arrivals [list $field [get_full_name $pin] $early $late]
            set data_min [expr {$data_min eq "" ? $early : min($data_min, $early)}]
            set data_max [expr {$data_max eq "" ? $late : max($data_max, $late)}]
        }
        if {!$captures} {
            lappend problems "$field reaches no register on $to"
        }
    }
    set capture_pins [lsort -unique $capture_pins]

    # The receiving tree's offset: its clock at the synchronizer flop against
    # the earliest clock at a capture flop
    set sync_clock [get_property [clock_pin $strobe_pin] arrival_max_rise]
    set tree_offset 0.0
    foreach pin $capture_pins {
        set offset [expr {$sync_clock - [get_property [clock_pin $pin] arrival_min_rise]}]
        set tree_offset [expr {max($tree_offset, $offset)}]
    }

    # Bound: two receiving periods from the strobe's arrival to the loading edge
    set period [get_property [get_clocks $to] period]
    set uncertainty [expr {0.03 * $period}]
    set bound [expr {2 * $period - $uncertainty - $flop_window - $tree_offset}]

    if {[llength $problems]} {
        foreach problem $problems {
            lappend errors "$direction: $problem"
        }
        set result FAIL
        set spread ""
        set data_spread ""
    } else {
        set spread [expr {$data_max - $strobe_min}]
        set data_spread [expr {$data_max - $data_min}]
        set result [expr {$spread <= $bound && $data_spread <= $bound ? "PASS" : "FAIL"}]
    }
    if {$result eq "FAIL"} {
        incr failures
    }
    lappend rows [list $direction $from $to [llength $field_clocks] [llength $capture_pins] \
        $strobe_min $strobe_max $data_min $data_max $spread $data_spread $tree_offset $bound $result]
    set strobe_arrival [list strobe [get_full_name $strobe_pin] $strobe_min $strobe_max]
    dict set bit_arrivals $direction [list $strobe_min [list $strobe_arrival {*}[lsort -dictionary -index 0 $arrivals]]]
}

proc number {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

set file [open $::env(REPORT) w]
puts $file "Handshake skew, $corner_name, [expr {$routed ? {extracted} : {placement}}] parasitics"
puts $file ""
puts $file [format "%-9s %-4s %-4s %4s %8s %10s %10s %8s %8s %9s %11s %11s %8s  %s" \
    direction from to bits captures strobe_min strobe_max data_min data_max spread data_spread tree_offset bound result]
foreach row $rows {
    lassign $row direction from to bits captures strobe_min strobe_max data_min data_max spread data_spread tree_offset bound result
    puts $file [format "%-9s %-4s %-4s %4d %8d %10s %10s %8s %8s %9s %11s %11.3f %8.3f  %s" \
        $direction $from $to $bits $captures [number $strobe_min] [number $strobe_max] [number $data_min] \
        [number $data_max] [number $spread] [number $data_spread] $tree_offset $bound $result]
}

# The strobe and every field bit, each against the earliest strobe
puts $file ""
puts $file [format "%-9s %-32s %-44s %8s %8s %12s" direction field capture min_ns max_ns after_strobe]
dict for {direction values} $bit_arrivals {
    lassign $values strobe_min entries
    foreach entry $entries {
        lassign $entry field pin early late
        set after ""
        if {$strobe_min ne "" && $late ne ""} {
            set after [expr {$late - $strobe_min}]
        }
        puts $file [format "%-9s %-32s %-44s %8s %8s %12s" $direction $field $pin [number $early] [number $late] [number $after]]
    }
}
if {[llength $errors]} {
    puts $file ""
    foreach message $errors {
        puts $file "Error: $message"
    }
}
close $file

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failures} {
    error "$failures handshake directions fail"
}
