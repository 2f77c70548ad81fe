# Timing ECO on the routed design with extracted parasitics. Each session
# reads the SPEF that eco_extract.tcl wrote of the routed design, one file
# a corner, into a database whose wires stay as the router wrote them
# (extraction in the session reorders them into a form the router
# misreads, runs/15_eco_reroute.rst). Before the SPEF, the session
# estimates every net from placement, so that a net that the repair
# builds or changes is timed by its Steiner estimate rather than by a
# wire-load model: on route-14, whose sessions had no estimate, the slow
# session's buffers on long wires were timed with no wire (EST-0027) and
# setup fell to -6.420 ns.
#
# ECO_STEP names the session:
#   clock  the typical corner alone: drivers of register clock pins over
#          140 ps of slew sized up one step, for the sign-off's 150 ps
#   func   every corner at once in functional mode: slew and capacitance
#          with the case analysis lifted, setup, hold
#   shift  every corner at once in scan shift: hold
#   hold   every corner at once in functional mode: hold alone, for the
#          last misses on the routed result (eco_hold_route.tcl)
# With the corners loaded together, a hold buffer is judged against setup
# at the slow corner, as at global route (grt_repair.tcl); the design has
# no generated clock, so no latencies mix.
#
# New and resized cells are legalized with every other cell locked. The
# nets of those cells and every net whose pins changed lose their wires;
# they are listed in NETS_OUT, with those of earlier sessions (NETS_IN),
# and a later session drops their sections from the SPEF
# (spef_drop_nets.py), so that the estimate stands on them. eco_route.tcl
# then routes the design again.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl

# The sign-off holds every register clock pin to 150 ps of slew at the
# typical corner. signoff-5 found 16 pins at up to 156.6 ps, all on one
# clkbuf_8 leaf of 16 flops. Each driver of a clock pin over the limit
# less a margin is sized up one step; returns the drivers resized.
proc resize_clock_drivers {limit} {
    set next {
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
        sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
        sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
        sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
        sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
        sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
        sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
        sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_2
        sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4
        sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
        sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
    }
    set drivers {}
    set over 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        incr over
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set resized {}
    foreach name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $next $master]} {
            replace_cell [get_cells $name] [dict get $next $master]
            lappend resized "$name $master"
        } else {
            puts "eco: clock driver $name ($master) has no larger size"
        }
    }
    puts "eco: $over clock pins over [expr {$limit * 1000}] ps, [llength $resized] drivers resized"
    return $resized
}

# Chains of setup repair buffers (rebuffer*, each driving the next alone)
# of at least min_length. The first pass's setup repair strung 13 buf_1
# in series ahead of the clock gate _78923_, 1.6 ns of the worst path on
# route-15 (runs/17_eco_pass2.rst); route-13 had chains of 3 to 5.
# Returns the names of their buffers.
proc rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]]
            && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            dict set buffers [$inst getName] $inst
        }
    }
    # The buffer that a buffer alone drives, if it is one of these
    set next {}
    dict for {name inst} $buffers {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set sinks {}
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal]} {
                    lappend sinks $sink
                }
            }
            if {[llength $sinks] == 1} {
                set sink [[lindex $sinks 0] getInst]
                if {[dict exists $buffers [$sink getName]]} {
                    dict set next $name [$sink getName]
                }
            }
        }
    }
    set driven [dict create]
    dict for {name sink} $next {
        dict set driven $sink 1
    }
    set names {}
    dict for {name inst} $buffers {
        if {[dict exists $driven $name]} continue
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} {
            lappend names {*}$chain
        }
    }
    return $names
}

set step $::env(ECO_STEP)
set corners [dict get {clock {typical} func {slow typical fast} shift {slow typical fast} hold {slow typical fast}} $step]
set libs {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set ::clock_tree_built 1
define_corners {*}$corners
foreach name $corners {
    read_liberty -corner $name $cell_lib_dir/sky130_fd_sc_hd__[dict get $libs $name].lib
    foreach macro_lib $macro_libs {
        read_liberty -corner $name $macro_lib
    }
}
read_db $::env(IN)
read_sdc $::env(SDC)
set_wire_models
set corner_name "corners [join $corners {, }]"
set reports $::env(REPORT_DIR)
set mode [file rootname [file tail $::env(SDC)]]
# A later pass (ECO_PASS 2) names its reports apart from the first's
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set session [expr {$pass > 1 ? "eco${pass}_$step" : "eco_$step"}]
# Twelve threads unless a trial sets THREADS; results repeat at a fixed count
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 12}]
set_flow_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met1-met4

if {[separate_net_names]} {
    error "nets renamed apart from instances: the SPEF names them otherwise"
}
# Nets that earlier sessions unrouted
set dropped {}
if {[info exists ::env(NETS_IN)] && $::env(NETS_IN) ne ""} {
    set file [open $::env(NETS_IN)]
    set dropped [split [string trim [read $file]] \n]
    close $file
}
if {$step ne "clock"} {
    estimate_parasitics -placement
}
foreach name $corners {
    set spef $::env(SPEF_DIR)/eco_$name.spef
    if {[llength $dropped]} {
        set list $reports/${session}_dropped_[pid].txt
        set file [open $list w]
        puts $file [join $dropped \n]
        close $file
        set filtered $reports/${session}_${name}_[pid].spef
        puts [exec python3 $::env(FLOW_DIR)/scripts/spef_drop_nets.py $spef $list $filtered]
        read_spef -corner $name $filtered
        file delete $filtered $list
    } else {
        read_spef -corner $name $spef
    }
}
report_slack_table $reports/${session}_before.txt "Routed, before the ECO session $step ($mode), extracted parasitics"

# Cells as they stand, to find what the repair adds or resizes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# and each net's pins, to find the nets that the repair reconnects
# without a new or resized cell on them (cloned drivers, swapped pins)
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

switch $step {
    clock {
        resize_clock_drivers 0.140
    }
    func {
        # A later pass first takes out the chains of setup repair buffers
        # that the pass before it strung, and repairs setup without new
        # buffers, which would string them again; the first pass's
        # buffers on long wires stand. remove_buffers with no name would
        # strip every buffer, the clock trees too.
        set skip {}
        set slew_margin 10
        if {$pass > 1} {
            set chains [rebuffer_chains 3]
            puts "eco: [llength $chains] buffers in chains of three or more rebuffer cells removed"
            if {[llength $chains]} {
                remove_buffers {*}$chains
            }
            set skip -skip_buffering
        }
        # A third pass repairs slew with room for the diodes of the
        # antenna rounds that follow its route: the first pass's round
        # left pins 0.8 ns over their limit on nets that it gave diodes.
        # On route-17 at the slow corner this repair alone took setup
        # from -1.648 ns (chains removed) to -1.416 ns, by sizing the
        # drivers of slow long wires. Repeaters placed along those wires
        # did worse in trials, since the estimate times the wires they
        # cut as short and counts only their stages (runs/18_eco_pass3.rst).
        if {$pass > 2} {
            set slew_margin 30
        }
        # With the case analysis on scan_en and test_mode lifted, as at
        # global route: the timer computes no slew on a net it holds
        # constant
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_design -slew_margin $slew_margin -cap_margin 10
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 8 {*}$skip
        repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
    }
    shift - hold {
        repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
    }
}
report_slack_table $reports/${session}_repaired.txt "After the ECO session $step ($mode), before legalization; new nets estimated from placement"

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# The nets of every new or resized cell are routed again
set nets {}
foreach inst $changed {
    add_instance_nets nets $inst
}
# and every net whose pins changed
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
set unrouted [destroy_wires $nets]
# and the nets that the repair removed, whose sections the SPEF still has
set removed {}
foreach name [dict keys $pins_before] {
    if {[$block findNet $name] eq "NULL"} {
        lappend removed $name
    }
}
set all [lsort -unique [concat $dropped [dict keys $nets] $removed]]
set file [open $::env(NETS_OUT).tmp w]
puts $file [join $all \n]
close $file
file rename -force $::env(NETS_OUT).tmp $::env(NETS_OUT)
set file [open $reports/${session}_cells.txt w]
puts $file "[llength $changed] new or resized cells; [dict size $nets] nets rebuilt, $unrouted of them routed before; [llength $removed] nets removed; [llength $all] nets unrouted or removed in all sessions so far"
close $file
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rebuilt, [llength $all] unrouted so far"
if {[catch {report_slack_table $reports/${session}_legalized.txt "After the ECO session $step ($mode), legalized; rebuilt nets estimated from placement"} message]} {
    puts "eco: no slack table after legalization: $message"
}
write_db $::env(OUT)
