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

# The fifth pass (ECO_PASS 5) changes only what the misses of route-19
# name. The third and fourth passes rebuilt 4,500 nets and the router that
# keeps the other wires laid some long ones around them; a resized or
# rebuilt cell loses the wires of every net on it, so this pass touches
# as few cells as it can (runs/19_eco_pass5.rst).

# Drivers of nets that are over their slew or capacitance limit at a
# loaded corner are sized up to the largest cell of their family that is
# not barred. Nothing is inserted, so no new net is timed by an estimate;
# a driver already at its largest size is listed and left.
proc upsize_overloaded_drivers {} {
    global reports
    set file_name $reports/eco_overloaded_[pid].txt
    report_check_types -max_slew -max_capacitance -violators > $file_name
    set file [open $file_name]
    set text [read $file]
    close $file
    file delete $file_name
    set drivers {}
    set pins 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        incr pins
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set resized {}
    foreach name [dict keys $drivers] {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
            puts "eco: driver $name ($master) has no family of sizes"
            continue
        }
        set best [largest_of_family $family $size]
        if {$best eq ""} {
            puts "eco: driver $name ($master) is at its largest size"
            continue
        }
        replace_cell [get_cells $name] $best
        lappend resized "$name $master $best"
    }
    puts "eco: $pins pins over slew or capacitance, [llength $resized] of [dict size $drivers] drivers sized up"
    foreach line $resized {
        puts "eco:   $line"
    }
    return $resized
}

# Gates on which the routed design breaks an antenna rule after the
# fourth pass's three antenna rounds, which gave their nets diodes, are
# sized up to the largest cell of their family: a larger input has more
# gate area against the same metal (route-19: net31686 at the A1 input of
# a mux2_1, gate area 0.126 um2, ratio 15,553 against 11,676; mux2_8 has
# 0.492 um2). Returns the gates resized.
proc upsize_antenna_gates {} {
    global reports
    set file_name $reports/eco5_antennas.rpt
    set count [check_antennas -report_file $file_name]
    set file [open $file_name]
    set text [read $file]
    close $file
    set gates {}
    set inst ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)/\S+\s+\(} $line -> name]} {
            set inst $name
        } elseif {[string match *VIOLATED* $line] && $inst ne ""} {
            dict set gates $inst 1
        }
    }
    set resized {}
    foreach name [dict keys $gates] {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} continue
        set best [largest_of_family $family $size]
        if {$best eq ""} {
            puts "eco: antenna gate $name ($master) is at its largest size"
            continue
        }
        replace_cell [get_cells $name] $best
        lappend resized "$name $master $best"
    }
    puts "eco: $count nets over an antenna rule, [llength $resized] of [dict size $gates] gates sized up: $resized"
    return $resized
}

# The antenna views of the SRAMs give each input 0.06 um2 of gate area,
# so a long wire into one breaks the rule however many diodes its net
# gets (route-20: net29665 into din0[20] of an upstream page at a ratio
# of 11,788 against 7,851 after three rounds). Each SRAM input on which
# the routed design breaks a rule gets a buf_8 beside it: the SRAM pin
# then sees a short wire, and the long wire ends on the buffer's larger
# gate. Returns the buffers inserted.
proc buffer_macro_antenna_pins {} {
    global reports session
    set block [ord::get_db_block]
    set file_name $reports/${session}_antennas.rpt
    set count [check_antennas -report_file $file_name]
    set file [open $file_name]
    set text [read $file]
    close $file
    set pins {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin 1
        }
    }
    set inserted {}
    foreach pin [dict keys $pins] {
        set inst_name [join [lrange [split $pin /] 0 end-1] /]
        set term_name [lindex [split $pin /] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $term_name]
        set net [$iterm getNet]
        set buffer antenna_buffer_[llength $inserted]
        set buffer_net antenna_buffer_net_[llength $inserted]
        odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] $buffer
        odb::dbNet_create $block $buffer_net
        connect_pin [$net getName] $buffer/A
        disconnect_pin [$net getName] $inst_name/$term_name
        connect_pin $buffer_net $inst_name/$term_name
        connect_pin $buffer_net $buffer/X
        set box [$iterm getBBox]
        set new [$block findInst $buffer]
        $new setLocation [$box xMin] [$box yMin]
        $new setPlacementStatus PLACED
        lappend inserted "$buffer $pin [$net getName]"
    }
    puts "eco: $count nets over an antenna rule, [llength $inserted] SRAM inputs buffered: $inserted"
    return $inserted
}

# The largest cell of a family above a size that is not barred, or none
proc largest_of_family {family size} {
    set best ""
    foreach cell [get_lib_cells */${family}_*] {
        set cell_name [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $cell_name -> other]} continue
        if {[get_property $cell dont_use] || [regexp {probe|lpflow|clkdly|dlygate|dlymetal} $cell_name]} continue
        if {$other > $size} {
            set best $cell_name
            set size $other
        }
    }
    return $best
}

# Port registers of a clock: registers that a port reaches through
# buffers and inverters alone, on any data pin, or that drive an output
# port so. Clock ports, the constant scan_en and test_mode and the reset
# ports, which reach every register or are timed by a maximum delay, do
# not count.
proc port_registers {clock_name} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set port [$bterm getName]
        if {$net eq "NULL" || [string match clk_* $port] || [string match rst_* $port]
            || $port in {scan_en test_mode}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set todo [list $net]
            set seen {}
            while {[llength $todo]} {
                set net [lindex $todo 0]
                set todo [lrange $todo 1 end]
                if {[dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_buffer_or_inverter [[$inst getMaster] getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend todo [$out getNet]
                            }
                        }
                    } else {
                        dict set registers [$inst getName] 1
                    }
                }
            }
        } else {
            for {set level 0} {$level < 20} {incr level} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                if {$driver eq ""} break
                set inst [$driver getInst]
                if {![is_buffer_or_inverter [[$inst getMaster] getName]]} {
                    dict set registers [$inst getName] 1
                    break
                }
                set net ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
                if {$net eq ""} break
            }
        }
    }
    set clocked {}
    foreach name [dict keys $registers] {
        if {![regexp {^sky130_fd_sc_hd__s?df} [[[$block findInst $name] getMaster] getName]]} continue
        set pin [clock_pin_of $name]
        if {$pin eq ""} continue
        if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set clocked $name $pin
        }
    }
    return $clocked
}

proc is_buffer_or_inverter {master} {
    return [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} $master]
}

proc clock_pin_of {name} {
    set pins [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock==1"]
    return [lindex $pins 0]
}

proc is_clock_buffer {master} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]
}

# The nets of a clock that hold the same clock as a net: up through
# buffers alone to the first net that a gate, a mux or a port drives, then
# down through buffers alone. An inverter or a gate ends the climb, so
# every net found carries the same edge under the same enable.
proc same_clock_nets {net} {
    for {set level 0} {$level < 40} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_clock_buffer [[[$driver getInst] getMaster] getName]]} break
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} break
        set net $input
    }
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_buffer [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return $found
}

# The sign-off holds the clock arrival of every port register to within
# 0.5 ns of its clock's reference, a register near the mean of all of
# them (port skew). Each port register of clock core more than limit from
# the mean over every register of the clock at the slow corner
# is hung on the nearest net of the same clock and enable whose registers
# are clocked within window of the mean, within reach; a late register
# with no such net gets a clock buffer of its own on an earlier net of its
# clock. The old and new nets are routed again, and the register does not
# move. Returns the registers moved.
set ::port_clock_buffers 0
set ::port_clock_sources {}
proc rehang_port_registers {limit window reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [port_registers core]
    if {[dict size $registers] == 0} {
        error "no port register of clock core"
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock core] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$total / $count}]
    puts [format "eco: %d port registers of clock core; mean clock arrival of its %d registers %.3f ns" [dict size $registers] $count $mean]
    set moved {}
    dict for {name pin} $registers {
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival - $mean) <= $limit} continue
        set inst [$block findInst $name]
        set pin_name [lindex [split [get_full_name $pin] /] end]
        set iterm [$inst findITerm $pin_name]
        set old_net [$iterm getNet]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        set same [same_clock_nets $old_net]
        set earliest ""
        set arrivals {}
        set drivers {}
        dict for {net_name net} $same {
            if {$net eq $old_net} continue
            # the arrival at the net: a register on it, else its driver's
            # output (a net that feeds only buffers, such as a gate's)
            set at ""
            set place ""
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set place [[$other getInst] getBBox]
                    set driver $other
                }
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![is_clock_buffer [[[$other getInst] getMaster] getName]]} {
                    set at [get_property [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] arrival_max_rise]
                    break
                }
            }
            if {$at eq "" && $driver ne ""} {
                set at [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
            }
            if {$at eq "" || $place eq ""} continue
            if {$earliest eq "" || $at < $earliest} {
                set earliest $at
            }
            set distance [expr {(abs(([$place xMin] + [$place xMax]) / 2 - $x) + abs(([$place yMin] + [$place yMax]) / 2 - $y)) / double($dbu)}]
            dict set arrivals $net_name [list $at $distance]
            dict set drivers $net_name $place
            if {abs($at - $mean) > $window} continue
            if {$distance > $reach} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_at $at
            }
        }
        if {$best eq ""} {
            # A register late by more than the window, with no net of its
            # clock close enough, gets a buffer of its own on the nearest
            # net of its clock that is early enough to pay for the buffer
            # and the wire to the register
            if {$arrival > $mean} {
                set source ""
                dict for {net_name net} $same {
                    if {![dict exists $arrivals $net_name]} continue
                    lassign [dict get $arrivals $net_name] at distance
                    if {$at > $mean - 0.15 || $at < $mean - 0.8} continue
                    if {$source eq "" || $distance < $source_distance} {
                        set source $net
                        set source_distance $distance
                        set source_at $at
                    }
                }
                if {$source ne ""} {
                    # One buffer serves the registers of one source net
                    # that lie within 300 um of the first
                    set buffer ""
                    if {[dict exists $::port_clock_sources [$source getName]]} {
                        lassign [dict get $::port_clock_sources [$source getName]] other other_x other_y
                        if {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu) < 300} {
                            set buffer $other
                            set buffer_net [[[$block findInst $buffer] findITerm X] getNet]
                        }
                    }
                    if {$buffer eq ""} {
                        incr ::port_clock_buffers
                        set buffer port_clock_buffer_$::port_clock_buffers
                        set buffer_net port_clock_net_$::port_clock_buffers
                        odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $buffer
                        odb::dbNet_create $block $buffer_net
                        connect_pin [$source getName] $buffer/A
                        connect_pin $buffer_net $buffer/X
                        [$block findNet $buffer_net] setSigType CLOCK
                        # halfway between the source net's driver and the
                        # register, so that neither wire is long: the
                        # source net's other loads see half of it, and the
                        # register's clock pin keeps its slew
                        set driver_box [dict get $drivers [$source getName]]
                        set new [$block findInst $buffer]
                        $new setLocation [expr {([$driver_box xMin] + $x) / 2}] [expr {([$driver_box yMin] + $y) / 2}]
                        $new setPlacementStatus PLACED
                        dict set ::port_clock_sources [$source getName] [list $buffer $x $y]
                    } else {
                        set buffer_net [$buffer_net getName]
                    }
                    disconnect_pin [$old_net getName] $name/$pin_name
                    connect_pin $buffer_net $name/$pin_name
                    lappend moved $name
                    puts [format "eco: port register %s at %.3f ns given %s on %s (at %.3f ns, driver %.0f um away)" \
                              $name $arrival $buffer [$source getName] $source_at $source_distance]
                    continue
                }
            }
            puts [format "eco: port register %s at %.3f ns has no net of its clock within %.2f ns of the mean and %d um (%d nets of the same clock, earliest registers at %s ns)" \
                      $name $arrival $window $reach [dict size $same] $earliest]
            continue
        }
        disconnect_pin [$old_net getName] $name/$pin_name
        connect_pin [$best getName] $name/$pin_name
        lappend moved $name
        puts [format "eco: port register %s at %.3f ns moved from %s to %s (registers there at %.3f ns, driver %.0f um away)" \
                  $name $arrival [$old_net getName] [$best getName] $best_at $best_distance]
    }
    return $moved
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
# Every net estimated from placement (unless estimate is 0), then the
# extracted parasitics of each corner read over them, less those of the
# nets named
proc load_parasitics {names {estimate 1}} {
    global corners reports session
    if {$estimate} {
        estimate_parasitics -placement
    }
    foreach name $corners {
        set spef $::env(SPEF_DIR)/eco_$name.spef
        if {[llength $names]} {
            set list $reports/${session}_dropped_[pid].txt
            set file [open $list w]
            puts $file [join $names \n]
            close $file
            set filtered $reports/${session}_${name}_[pid].spef
            puts [exec python3 $::env(FLOW_DIR)/scripts/spef_drop_nets.py $spef $list $filtered]
            read_spef -corner $name $filtered
            file delete $filtered $list
        } else {
            read_spef -corner $name $spef
        }
    }
}
load_parasitics $dropped [expr {$step ne "clock"}]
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

# Nets of new or resized cells and nets whose pins changed since the
# session began
proc touched_nets {} {
    global before pins_before
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set names [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

switch $step {
    clock {
        resize_clock_drivers 0.140
    }
    func {
        if {$pass == 6} {
            # Only the SRAM inputs that break an antenna rule, then hold
            buffer_macro_antenna_pins
            set touched [touched_nets]
            puts "eco: [llength $touched] nets changed, timed from placement"
            load_parasitics [lsort -unique [concat $dropped $touched]]
            repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
        } elseif {$pass == 5} {
            # Only drivers sized up and port registers hung on another net of
            # their clock, then hold; no setup repair and no buffer on a long
            # wire, which the fourth pass's route laid around kept wiring
            unset_case_analysis [get_ports {scan_en test_mode}]
            upsize_overloaded_drivers
            set_case_analysis 0 [get_ports {scan_en test_mode}]
            upsize_antenna_gates
            rehang_port_registers 0.40 0.30 600
            # The edits leave the estimator's view of the changed nets
            # stale (EST-0104 in the hold repair): every net is estimated
            # again and the extraction read over all but the changed ones
            set touched [touched_nets]
            puts "eco: [llength $touched] nets changed by sizing and clock moves, timed from placement"
            load_parasitics [lsort -unique [concat $dropped $touched]]
            report_slack_table $reports/${session}_rehung.txt "After sizing and the port registers' clock nets ($mode), before hold repair"
            repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
        } else {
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
