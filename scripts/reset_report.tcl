# Recovery, removal and release of every asynchronously reset flop, by reset source and clock
source $::env(FLOW_DIR)/platform.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Corner views and extraction rules
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners {
    slow    {ss_100C_1v60 max}
    fast    {ff_n40C_1v95 min}
    typical {tt_025C_1v80 nom}
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner, expected one of [dict keys $corners]"
}
lassign [dict get $corners $corner] corner_name rc_corner

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set_wire_models

# The PDK's own rules for the corner, as sign-off extracts them. The timer
# sees none of what extract_parasitics finds until it is read back as SPEF.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# A bad input for the check to fail on
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# Asynchronous pins: the registers' clear and preset, and any other cell
# pin that the library gives a recovery check (the SRAMs have none)
set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins $pin 1
}
set checked_ports {}
foreach master [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]] {
    foreach lib_cell [get_lib_cells -quiet */$master] {
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[$arc_set role] eq "recovery"} {
                dict lappend checked_ports $master [get_name [$arc_set to]]
            }
        }
    }
}
dict for {master ports} $checked_ports {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach port [lsort -unique $ports] {
            dict set async_pins [get_pins -of_objects $cell -filter "lib_pin_name == $port"] 1
        }
    }
}
if {![dict size $async_pins]} {
    error "no asynchronously reset pin found"
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers $cell 1
}

# Readable name of a register or synchronizer
proc source_name {cell} {
    set name [get_full_name $cell]
    if {[regexp {^(.*reset\w*)\.sync_n\$_DFF_\w+$} $name -> synchronizer]} {
        return $synchronizer
    }
    return [regsub {\$_\w+$} $name {}]
}

# Sources of the value on a pin: input ports and register or macro outputs,
# found back through combinational cells. Pins held constant by case
# analysis (test_mode) cannot release a reset and are left out. A tie cell
# or an undriven net gives no source.
set traced {}
set reset_drivers {}
proc pin_sources {pin} {
    global traced registers reset_drivers
    if {[dict exists $traced $pin]} {
        return [dict get $traced $pin]
    }
    set sources {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set reset_drivers [get_full_name $driver] 1
            set cell [get_cells -of_objects $driver]
            if {[dict exists $registers $cell] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                lappend sources [list [source_name $cell] $cell]
                continue
            }
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[sta::pin_sim_logic_value $input] ni {0 1}} {
                    lappend sources {*}[pin_sources $input]
                }
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input" && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
                lappend sources [list [get_name $port] {}]
            }
        }
    }
    set sources [lsort -unique $sources]
    dict set traced $pin $sources
    return $sources
}

# Groups by source and by the clock at the flop
set groups {}
set group_pins {}
set group_cells {}
set ungrouped {}
foreach pin [dict keys $async_pins] {
    set cell [get_cells -of_objects $pin]
    set clocks {}
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
        set clocks [get_property $clock_pin clocks]
    }
    set sources [pin_sources $pin]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set ungrouped [get_full_name $pin] "held at [sta::pin_sim_logic_value $pin]"
        continue
    }
    if {![llength $sources]} {
        dict set ungrouped [get_full_name $pin] "no source"
        continue
    }
    if {[llength $clocks] != 1} {
        dict set ungrouped [get_full_name $pin] "[llength $clocks] clocks"
        continue
    }
    set key [list [join [lmap source $sources {lindex $source 0}] +] [get_name $clocks]]
    dict set groups $key [list $clocks $sources]
    dict lappend group_pins $key $pin
    dict set group_cells $key $cell 1
}

# Reset tree drivers without extracted parasitics, which would time as
# bare pins. A placement estimate is not annotated, so it is not checked.
set unannotated {}
if {$routed} {
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    foreach line [lrange [split $annotation \n] 1 end] {
        set driver [string map {\\ {}} [string trim $line]]
        if {[dict exists $reset_drivers $driver]} {
            lappend unannotated $driver
        }
    }
}

# Every pin of a group must have a recovery check, or a bounded delay where
# the SDC declares the release asynchronous (a synchronizer's own flops
# cleared from a port or another domain). Removal is checked wherever one
# source runs on the group's own clock, because that release is synchronous.
set failures 0
set lines {}
dict for {key group} $groups {
    lassign $key name clock_name
    lassign $group clock sources
    set period [get_property $clock period]
    set pins [dict get $group_pins $key]

    set synchronous 0
    foreach source $sources {
        set cell [lindex $source 1]
        if {$cell eq ""} continue
        set source_clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $source_clock] == 1 && $clock_name in [lmap other [get_property $source_clock clocks] {get_name $other}]} {
            set synchronous 1
        }
    }

    # The release counts from the source's clock edge at its clock pin, or
    # from the port. A bounded delay ignores clock latency, so its launch
    # is at zero. Ends are read out before any other query, which would
    # free them.
    set ends {}
    foreach end [find_timing_paths -to $pins -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_path_delay]} {
            set role bound
        } elseif {[$end check_role] eq "recovery"} {
            set role recovery
        } else {
            continue
        }
        lappend ends [list [$end pin] $role [[[$end path] start_path] pin] \
            [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end slack]]]
    }

    set recovery 1e9
    set release 0.0
    set roles {}
    set reached {}
    set recovery_reached {}
    set launches {}
    foreach end $ends {
        lassign $end pin role start arrival slack
        dict set roles $role 1
        dict set reached $pin 1
        set launch 0.0
        if {$role eq "recovery"} {
            dict set recovery_reached $pin 1
            if {![dict exists $launches $start]} {
                set launch_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "lib_pin_name == CLK"]
                dict set launches $start [expr {[llength $launch_pin] ? [get_property $launch_pin arrival_max_rise] : 0.0}]
            }
            set launch [dict get $launches $start]
        }
        set release [expr {max($release, $arrival - $launch)}]
        set recovery [expr {min($recovery, $slack)}]
    }

    set removal 1e9
    set removal_reached {}
    foreach end [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end check_role] ne "removal"} continue
        dict set removal_reached [$end pin] 1
        set removal [expr {min($removal, [sta::time_sta_ui [$end slack]])}]
    }

    set result PASS
    if {[dict size $reached] != [llength $pins] || $release > $period || $recovery < 0} {
        set result FAIL
    }
    if {$synchronous && ([dict size $recovery_reached] != [llength $pins] || [dict size $removal_reached] != [llength $pins])} {
        set result FAIL
    }
    if {[dict size $removal_reached] && $removal < 0} {
        set result FAIL
    }
    if {$result eq "FAIL"} {
        incr failures
    }
    set check [join [lsort [dict keys $roles]] +]
    if {$check eq ""} {
        set check none
    }
    set recovery_text none
    if {[dict size $reached]} {
        set recovery_text [format %.3f $recovery]
    }
    set removal_text [expr {$synchronous ? "none" : "async"}]
    if {[dict size $removal_reached]} {
        set removal_text [format %.3f $removal]
    }
    lappend lines [list $name $clock_name [dict size [dict get $group_cells $key]] [llength $pins] [dict size $reached] $check \
        [format %.3f $release] [format %.2f $period] $recovery_text $removal_text $result]
}

# Table, then the totals
set width [tcl::mathfunc::max 24 {*}[lmap line $lines {string length [lindex $line 0]}]]
set row "%-${width}s %-7s %6s %6s %7s %-14s %10s %9s %11s %10s  %s"
set file [open $::env(REPORT) w]
puts $file "Reset release by source and clock, $corner_name, [expr {$routed ? {extracted} : {placement}}] parasitics"
puts $file ""
puts $file [format $row source clock flops pins checked check release_ns period_ns recovery_ns removal_ns result]
foreach line [lsort -index 0 [lsort -index 1 $lines]] {
    puts $file [format $row {*}$line]
}
puts $file ""
puts $file "A release from a port or another clock is bounded by the SDC (bound) and has no removal check (async)."
puts $file ""

set grouped [expr {[dict size $async_pins] - [dict size $ungrouped]}]
puts $file [format "%-${width}s %d" "asynchronous pins" [dict size $async_pins]]
puts $file [format "%-${width}s %d in %d groups" grouped $grouped [dict size $groups]]
if {[dict size $ungrouped]} {
    incr failures
    puts $file [format "%-${width}s %d  FAIL" ungrouped [dict size $ungrouped]]
    foreach pin [lsort [dict keys $ungrouped]] {
        puts $file "  $pin ([dict get $ungrouped $pin])"
    }
} else {
    puts $file [format "%-${width}s %d  PASS" ungrouped 0]
}
if {[llength $unannotated]} {
    incr failures
    puts $file [format "%-${width}s %d  FAIL" "drivers without parasitics" [llength $unannotated]]
    foreach driver [lsort $unannotated] {
        puts $file "  $driver"
    }
} elseif {$routed} {
    puts $file [format "%-${width}s %d  PASS" "drivers without parasitics" 0]
} else {
    puts $file [format "%-${width}s not checked on a placement estimate" "drivers without parasitics"]
}
close $file

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failures} {
    error "$failures failures in the reset report"
}
