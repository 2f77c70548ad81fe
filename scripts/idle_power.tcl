# Standard-cell power of one activity window, typical corner, for scripts/idle_power.sh

set name $::env(WINDOW)
set out_dir $::env(OUT_DIR)
set window_ps [expr {wide(round($::env(WINDOW_NS) * 1000.0))}]
set_thread_count 2

# Activity of every RTL signal up to a time, as Verilator writes it: a dict
# from the name below the design's top (dots between levels) to {T1 TC}.
# The RTL instance paths are kept as well, to find kit cells and macros.
proc read_rtl_activity {path} {
    global rtl_scopes
    set file [open $path]
    set scope {}
    set open_kinds {}
    set activity [dict create]
    set duration -1
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[string match "(INSTANCE *" $line]} {
            lappend scope [string range $line 10 end]
            lappend open_kinds instance
            if {[llength $scope] > 3} {
                dict set rtl_scopes [join [lrange $scope 3 end] .] 1
            }
        } elseif {$line eq "(NET"} {
            lappend open_kinds net
        } elseif {$line eq ")"} {
            if {[lindex $open_kinds end] eq "instance"} {
                set scope [lrange $scope 0 end-1]
            }
            set open_kinds [lrange $open_kinds 0 end-1]
        } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> net high toggles]} {
            if {[llength $scope] >= 3 && [lindex $scope 2] eq "dut"} {
                set key [join [concat [lrange $scope 3 end] [list [string map {\\ {}} $net]]] .]
                dict set activity $key [list $high $toggles]
            }
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
        } elseif {[regexp {^\(TIMESCALE (.*)\)$} $line -> timescale] && $timescale ne "1ps"} {
            error "$path: timescale $timescale, expected 1ps"
        }
    }
    close $file
    if {$duration < 0 || ![dict size $activity]} {
        error "$path: no duration or no signal of the design"
    }
    return [list $duration $activity]
}

set rtl_scopes [dict create]
lassign [read_rtl_activity $::env(SAIF_FROM)] from_ps from_activity
lassign [read_rtl_activity $::env(SAIF_TO)] to_ps to_activity
if {$to_ps - $from_ps != $window_ps} {
    error "activity files span [expr {$to_ps - $from_ps}] ps, window is $window_ps ps"
}

# Both files count from time 0, so their difference is the window alone
set window [dict create]
dict for {key values} $to_activity {
    if {![dict exists $from_activity $key]} {
        error "$key is in $::env(SAIF_TO) only"
    }
    lassign $values high toggles
    lassign [dict get $from_activity $key] high_before toggles_before
    dict set window $key [list [expr {$high - $high_before}] [expr {$toggles - $toggles_before}]]
}
puts "$name: [dict size $window] RTL signal bits over $window_ps ps"

# Typical corner, standard cells and SRAM views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $::env(MACRO_DIR)/*.lib]] {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The timer sees none of what extract_parasitics finds until it is
    # read back as SPEF
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    set spef [file join $out_dir extracted_$name.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Buffers and inverters that drive clock pins: the tree, once it is built
set clock_cells 0
foreach inst [$block getInsts] {
    if {![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getSigType] eq "CLOCK"} {
                    incr clock_cells
                    break
                }
            }
        }
    }
}
puts "$name: $clock_cells buffers and inverters drive clock pins"

# Netlist names for the annotation file
proc saif_name {name} {
    return [regsub -all {([][])} [string map {\\ {}} $name] {\\\1}]
}

proc saif_entry {pin values} {
    global window_ps
    lassign $values high toggles
    return [format "(%s (T0 %d) (T1 %d) (TX 0) (TC %d))" [saif_name $pin] [expr {$window_ps - $high}] $high $toggles]
}

# Registers by the RTL name that synthesis gave them, kit cells and macros
# placed in the RTL by instance path, and ports by name
set registers 0
set registers_found 0
set cell_outputs 0
set missing {}
set entries {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set plain [string map {\\ {}} [$inst getName]]
    set pins {}
    if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        incr registers
        if {[regexp {^(.+)\$_[A-Z0-9_]+_$} $plain -> register] && [dict exists $window $register]} {
            incr registers_found
            lappend pins Q [dict get $window $register]
        } else {
            lappend missing $plain
        }
    } elseif {[dict exists $rtl_scopes $plain]} {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            set key $plain.[string map {\\ {}} [$mterm getName]]
            if {[dict exists $window $key]} {
                lappend pins [$mterm getName] [dict get $window $key]
                incr cell_outputs
            }
        }
    }
    if {[llength $pins]} {
        set lines {}
        foreach {pin values} $pins {
            lappend lines "   [saif_entry $pin $values]"
        }
        lappend entries " (INSTANCE [saif_name [$inst getName]]\n  (NET\n[join $lines \n]\n  )\n )"
    }
}

set ports 0
set ports_found 0
set port_lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    incr ports
    set plain [string map {\\ {}} [$bterm getName]]
    if {[dict exists $window $plain]} {
        incr ports_found
        lappend port_lines "   [saif_entry $plain [dict get $window $plain]]"
    } else {
        lappend missing $plain
    }
}

set saif_path $out_dir/$name.netlist.saif
set file [open $saif_path w]
puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $window_ps)"
puts $file "(INSTANCE [[$block getTopModule] getName]\n (NET\n[join $port_lines \n]\n )"
puts $file [join $entries \n]
puts $file ")\n)"
close $file

# The timer annotates the file and propagates the rest
tee -variable annotation_report [list read_saif -scope [[$block getTopModule] getName] $saif_path]
if {![regexp {Annotated (\d+) pin activities} $annotation_report -> annotated]} {
    error "read_saif gave no count of annotated pins"
}
set written [expr {$registers_found + $ports_found + $cell_outputs}]
puts [format "%s: registers %d of %d, ports %d of %d, kit cell and macro outputs %d; timer annotated %d of %d pins written" \
          $name $registers_found $registers $ports_found $ports $cell_outputs $annotated $written]
foreach plain [lrange $missing 0 9] {
    puts "$name: no RTL activity for $plain"
}

# Less than 95% of the registers or ports found means that the names no
# longer meet, and the figure would rest on the timer's default activity
set short {}
if {$registers == 0 || $registers_found < 0.95 * $registers} {
    lappend short registers
}
if {$ports_found < 0.95 * $ports} {
    lappend short ports
}
if {$annotated != $written} {
    lappend short "timer annotation"
}

# Standard cells are every group but the macros and pads
tee -variable power_report {report_power -digits 6}
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> watts]} {
        error "no $group line in the power report"
    }
    dict set groups $group [expr {$watts * 1000.0}]
}
set cells_mw [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]

set file [open $out_dir/$name.power w]
puts $file "window $name"
puts $file "database $::env(ODB)"
puts $file "parasitics $parasitics"
puts $file "clock_cells $clock_cells"
puts $file "registers $registers_found $registers"
puts $file "ports $ports_found $ports"
puts $file "annotated $annotated $written"
puts $file [format "standard_cell_mw %.6f" $cells_mw]
puts $file [format "clock_mw %.6f" [dict get $groups Clock]]
puts $file [format "macro_mw %.6f" [dict get $groups Macro]]
puts $file "short [join $short ,]"
close $file
puts [format "%s: standard cells %.3f mW (clock %.3f mW), macros %.3f mW left out, parasitics from %s" \
          $name $cells_mw [dict get $groups Clock] [dict get $groups Macro] $parasitics]

# Breakdown by clock domain and tree level, and by unit. The timer counts the
# switching power of a net at its driver, so the buffer that drives a flop's
# clock pin carries that pin's load and the flop carries its own internal
# clock power.

# Owner of a top-level wire: the instance whose output drives it. Synthesis
# names a flop after the wire on its output, which may be a top-level wire.
proc read_wire_owners {files top} {
    set outputs [dict create]
    set top_text {}
    foreach path $files {
        set file [open $path]
        set text [read $file]
        close $file
        set module {}
        foreach line [split $text \n] {
            if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
                dict set outputs $module {}
                if {$module eq $top} {
                    set top_text $text
                }
            } elseif {$module ne "" && [regexp {^\s*output\s+(?:wire\s+|reg\s+|logic\s+)?(?:signed\s+)?(?:\[[^]]*\]\s*)?(\w+)} $line -> port]} {
                dict lappend outputs $module $port
            }
        }
    }
    if {$top_text eq ""} {
        error "no module $top in the RTL files"
    }
    set owners [dict create]
    set module {}
    set instance {}
    foreach line [split $top_text \n] {
        if {[regexp {^\s*(\w+)\s+(\w+)\s*\($} $line -> kind name] && [dict exists $outputs $kind]} {
            set module $kind
            set instance $name
        } elseif {[regexp {^\s*(\w+)\s+#\($} $line -> kind] && [dict exists $outputs $kind]} {
            set module $kind
            set instance {}
        } elseif {$module ne "" && [regexp {^\s*\)\s*(\w+)\s*\($} $line -> name]} {
            set instance $name
        } elseif {$instance ne "" && [regexp {^\s*\.(\w+)\s*\(\s*(\w+)\s*\)} $line -> port wire]} {
            if {$port in [dict get $outputs $module]} {
                dict set owners $wire $instance
            }
        } elseif {[regexp {^\s*\);} $line]} {
            set module {}
            set instance {}
        }
    }
    if {![dict size $owners]} {
        error "no instance outputs found in module $top"
    }
    return $owners
}

set wire_owners [read_wire_owners $::env(RTL_FILES) [[$block getTopModule] getName]]

proc unit_of {plain} {
    global wire_owners
    if {[regexp {^([A-Za-z_]\w*)\.} $plain -> unit]} {
        return $unit
    }
    if {[regexp {^([A-Za-z_]\w*)} $plain -> wire] && [dict exists $wire_owners $wire]} {
        return [dict get $wire_owners $wire]
    }
    return top
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc cell_kind {master} {
    set cell [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match *sdlclkp* $cell]} {
        return gate
    }
    if {[$master isSequential]} {
        return flop
    }
    if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf|invlp|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $cell]} {
        return buffer
    }
    if {[regexp {__mux2i?_\d+$} $cell]} {
        return mux
    }
    return logic
}

# Clock network from each clock's source port. Roles: root (the mux and any
# buffer before it), above (buffers from the mux to the gates and to the
# ungated flops), gate, below (buffers under a gate), and the flops as
# sink_root or sink_gated.
array unset role
array unset domain_of
array unset clock_driver
array unset gate_of
set clock_as_data {}
foreach clock [all_clocks] {
    set domain [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock $domain: no net on [get_full_name $source]"
        }
        set pending [list [list [$bterm getNet] root {}]]
        while {[llength $pending]} {
            lassign [lindex $pending end] net stage gate
            set pending [lreplace $pending end end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set cell_name [plain_name $inst]
                set pin [[$iterm getMTerm] getName]
                set kind [cell_kind [$inst getMaster]]
                if {$kind eq "macro"} {
                    set domain_of($cell_name) $domain
                    continue
                }
                if {$kind eq "flop" && [[$iterm getMTerm] getSigType] eq "CLOCK" || $kind eq "gate" && $pin eq "CLK"} {
                    if {[info exists role($cell_name)]} {
                        error "$cell_name is reached from $domain_of($cell_name) and from $domain"
                    }
                    set domain_of($cell_name) $domain
                    set driver [$net getFirstOutput]
                    set clock_driver($cell_name) [expr {$driver eq "NULL" ? "" : [plain_name [$driver getInst]]}]
                    if {$kind eq "flop"} {
                        set role($cell_name) [expr {$gate eq "" ? "sink_root" : "sink_gated"}]
                        continue
                    }
                    set role($cell_name) gate
                    set next below
                } elseif {$kind eq "buffer" || $kind eq "mux" && $stage eq "root"} {
                    if {[info exists role($cell_name)]} {
                        error "$cell_name is reached from $domain_of($cell_name) and from $domain"
                    }
                    set domain_of($cell_name) $domain
                    set role($cell_name) [expr {$kind eq "mux" ? "root" : $stage}]
                    set gate_of($cell_name) $gate
                    set next [expr {$kind eq "mux" ? "above" : $stage}]
                } else {
                    lappend clock_as_data $cell_name/$pin
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] $next [expr {$role($cell_name) eq "gate" ? $cell_name : $gate}]]
                    }
                }
            }
        }
    }
}
foreach pin [lrange $clock_as_data 0 9] {
    puts "$name: clock net reaches $pin, counted as logic"
}

# Every net's driver, and the input nets of each cell
array unset net_driver
foreach net [$block getNets] {
    set out [$net getFirstOutput]
    if {$out ne "NULL"} {
        set net_driver([$net getName]) [$out getInst]
    }
}

array unset kind_of
array unset odb_inst
array unset input_nets
set endpoints {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set plain [plain_name $inst]
    set kind [cell_kind $master]
    set kind_of($plain) $kind
    set odb_inst($plain) $inst
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || $kind eq "gate" && [$mterm getName] eq "CLK"} continue
        lappend nets [[$iterm getNet] getName]
    }
    set input_nets($plain) $nets
    if {$kind in {flop gate macro}} {
        if {![info exists domain_of($plain)]} {
            error "$plain is not reached from any clock"
        }
        lappend endpoints $plain "$domain_of($plain) [unit_of $plain]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend endpoints port:[$bterm getName] {outputs "output ports"}
        set input_nets(port:[$bterm getName]) [list [[$bterm getNet] getName]]
    }
}

# Logic cones back from every flop, gate, macro and output port. A cell in
# the cones of several domains or units has its power shared equally.
array unset labels
foreach {endpoint label} $endpoints {
    set pending $input_nets($endpoint)
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {![info exists net_driver($net)]} continue
        set plain [plain_name $net_driver($net)]
        if {[info exists role($plain)] || $kind_of($plain) in {flop gate macro}} continue
        if {[info exists labels($plain)] && $label in $labels($plain)} continue
        lappend labels($plain) $label
        lappend pending {*}$input_nets($plain)
    }
}

# Loads of a clock cell, and how many of them are flop clock pins
proc clock_loads {plain} {
    global odb_inst load_count flop_load_count
    if {![info exists load_count($plain)]} {
        set loads 0
        set flops 0
        foreach out [$odb_inst($plain) getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach iterm [[$out getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                if {[cell_kind [[$iterm getInst] getMaster]] eq "flop"} {
                    incr flops
                }
            }
        }
        set load_count($plain) $loads
        set flop_load_count($plain) $flops
    }
    return $load_count($plain)
}

proc flop_loads {plain} {
    global flop_load_count
    clock_loads $plain
    return $flop_load_count($plain)
}

# Power of every cell, summed by domain and role and by unit
set scene [sta::cmd_scene]
array unset cell_mw
array unset cell_internal_mw
array unset domain_mw
array unset domain_cells
array unset unit_mw
array unset unit_cells
array unset sta_cell
set total_mw 0.0
foreach cell [get_cells *] {
    set plain [string map {\\ {}} [get_full_name $cell]]
    if {![info exists kind_of($plain)] || $kind_of($plain) eq "macro"} continue
    set sta_cell($plain) $cell
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set mw [expr {$total * 1000.0}]
    set cell_mw($plain) $mw
    set cell_internal_mw($plain) [expr {$internal * 1000.0}]
    set total_mw [expr {$total_mw + $mw}]
    if {[info exists role($plain)]} {
        set domain $domain_of($plain)
        set part $role($plain)
        if {$part eq "above"} {
            set part [expr {[flop_loads $plain] ? "leaf" : "trunk"}]
        }
        switch $part {
            root - trunk - leaf {
                set unit "clock trunk"
            }
            below {
                set unit [unit_of $gate_of($plain)]
            }
            default {
                set unit [unit_of $plain]
            }
        }
        set shares [list [list $domain $unit]]
    } elseif {[info exists labels($plain)]} {
        set part logic
        set shares $labels($plain)
    } else {
        set part logic
        set shares {{unloaded unloaded}}
    }
    set share [expr {$mw / [llength $shares]}]
    foreach pair $shares {
        lassign $pair domain unit
        foreach {table key} [list domain $domain,$part unit $unit,$part] {
            if {![info exists ${table}_mw($key)]} {
                set ${table}_mw($key) 0.0
                set ${table}_cells($key) 0
            }
            set ${table}_mw($key) [expr {[set ${table}_mw($key)] + $share}]
            incr ${table}_cells($key)
        }
    }
}
set breakdown_error [expr {abs($total_mw - $cells_mw)}]
if {$breakdown_error > 0.001 * $cells_mw} {
    error [format "breakdown sums to %.3f mW, the timer's standard cells to %.3f mW" $total_mw $cells_mw]
}

# First driver of a net that is not a buffer or inverter
proc net_source {net} {
    global net_driver kind_of input_nets
    for {set hops 0} {$hops < 64} {incr hops} {
        if {![info exists net_driver($net)]} {
            return net:$net
        }
        set plain [plain_name $net_driver($net)]
        if {$kind_of($plain) ne "buffer" || ![llength $input_nets($plain)]} {
            return $plain
        }
        set net [lindex $input_nets($plain) 0]
    }
    return net:$net
}

proc pin_net {plain pin} {
    global odb_inst
    set iterm [$odb_inst($plain) findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    return [[$iterm getNet] getName]
}

# Whether a flop's own output comes back within a few levels of logic
proc feeds_back {flop start levels} {
    global kind_of input_nets
    set frontier [list $start]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach cell $frontier {
            if {$kind_of($cell) in {flop gate macro}} continue
            foreach net $input_nets($cell) {
                set source [net_source $net]
                if {$source eq $flop} {
                    return 1
                }
                if {![string match net:* $source]} {
                    lappend next $source
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return 0
}

proc enable_duty {plain pin} {
    global sta_cell
    set activity [get_property [$sta_cell($plain) find_pin $pin] activity]
    return [lindex $activity 1]
}

# Enable flops as synthesis saw them before mapping: flop, clock, enable
# and enable polarity, from the generic netlist's dump
proc read_enable_flops {path} {
    set flops [dict create]
    set file [open $path]
    set cell {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell \$_DFFE_([PN])[^ ]*_ (\S+)$} $line -> clock_edge cell]} {
            set cell [string map {\\ {}} $cell]
            set type [lindex $line 1]
            set polarity [expr {[string index $type end-1] eq "P"}]
            dict set flops $cell [dict create polarity $polarity]
        } elseif {$cell ne "" && [regexp {^\s*connect \\(C|E) (.+)$} $line -> pin signal]} {
            dict set flops $cell $pin [string map {\\ {} " " {}} $signal]
        } elseif {[regexp {^\s*end$} $line]} {
            set cell {}
        }
    }
    close $file
    if {![dict size $flops]} {
        error "$path: no enable flop"
    }
    return $flops
}
set enable_flops [read_enable_flops $::env(ENABLE_FLOPS)]

# Every flop by how it holds its value. An enable flop of synthesis is
# mapped as a flop with an enable pin (native), as a flop whose D comes from
# a mux2 with the flop's own Q on one input (mux), or with the mux merged
# into other logic (merged). Other flops either see their own Q within
# three levels of logic (feedback, as in counters and state) or not (plain).
array unset flop_class
array unset visible_enable
array unset flop_toggles
set toggles_known 0
set enable_flops_found 0
foreach plain [array names role] {
    if {![string match sink_* $role($plain)]} continue
    set master [[$odb_inst($plain) getMaster] getName]
    set source [net_source [pin_net $plain D]]
    set class plain
    if {[string match *sedfxtp* $master]} {
        set class native
        set visible_enable($plain) [list $plain DE 1]
    } elseif {![string match net:* $source] && $kind_of($source) eq "mux"} {
        if {[net_source [pin_net $source A0]] eq $plain} {
            set class mux
            set visible_enable($plain) [list $source S 1]
        } elseif {[net_source [pin_net $source A1]] eq $plain} {
            set class mux
            set visible_enable($plain) [list $source S 0]
        }
    }
    if {[dict exists $enable_flops $plain]} {
        incr enable_flops_found
        if {$class eq "plain"} {
            set class merged
        }
    } elseif {$class eq "plain" && ![string match net:* $source] && [feeds_back $plain $source 3]} {
        set class feedback
    }
    set flop_class($plain) $class
    set flop_toggles($plain) -1
    if {[regexp {^(.+)\$_[A-Z0-9_]+_$} $plain -> register] && [dict exists $window $register]} {
        set flop_toggles($plain) [lindex [dict get $window $register] 1]
        incr toggles_known
    }
}
if {$enable_flops_found < 0.95 * [dict size $enable_flops]} {
    error "$enable_flops_found of [dict size $enable_flops] enable flops found in the database"
}

# Share of a flop's clock buffer that its clock pin accounts for
proc leaf_share {plain} {
    global clock_driver cell_mw
    set driver $clock_driver($plain)
    if {$driver eq "" || ![info exists cell_mw($driver)]} {
        return 0.0
    }
    return [expr {$cell_mw($driver) / [clock_loads $driver]}]
}

proc add_row {table key values} {
    upvar #0 $table rows
    if {![info exists rows($key)]} {
        set rows($key) [lrepeat [llength $values] 0]
    }
    set sums {}
    foreach sum $rows($key) value $values {
        lappend sums [expr {$sum + $value}]
    }
    set rows($key) $sums
}

# Flops by unit and class, and by RTL register group: count, flop power,
# leaf share, flops whose output toggled in the window
array unset flop_rows
foreach plain [array names flop_class] {
    set where [expr {$role($plain) eq "sink_root" ? "root" : "gated"}]
    set values [list 1 $cell_mw($plain) [leaf_share $plain] [expr {$flop_toggles($plain) > 0}]]
    add_row flop_rows "flops|[unit_of $plain] $domain_of($plain) $where|$flop_class($plain)" $values
    set group $plain
    regexp {^(.+)\$_[A-Z0-9_]+_$} $plain -> group
    set group [regsub -all {\[[0-9]+\]} $group {[*]}]
    add_row flop_rows "group|$group|$domain_of($plain) $where $flop_class($plain)" $values
}

# Synthesis clock gating, one gate per clock and enable. The flops' internal
# power and their share of the leaf buffer scale with the enable's duty, a
# visible enable mux goes, and the new gate costs what a closed gate of the
# same clock costs now. The trunk above is kept as it is.
#
# The enable's duty comes from the RTL activity where the enable is a named
# signal, else from the timer at a visible enable pin of the group, else it
# is taken as the largest toggle rate of the group's outputs, a lower bound
# that makes the saving an upper bound.
array unset closed_gate_mw
foreach plain [array names role] {
    if {$role($plain) ne "gate"} continue
    set activity [get_property [$sta_cell($plain) find_pin GCLK] activity]
    if {[lindex $activity 0] == 0.0} {
        lappend closed_gate_mw($domain_of($plain)) $cell_mw($plain)
    }
}
set clock_period [dict create]
foreach clock [all_clocks] {
    dict set clock_period [get_name $clock] [get_property $clock period]
}
proc closed_gate_cost {domain} {
    global closed_gate_mw clock_period
    foreach from [list $domain core] {
        if {[info exists closed_gate_mw($from)]} {
            set costs [lsort -real $closed_gate_mw($from)]
            set median [lindex $costs [expr {[llength $costs] / 2}]]
            return [expr {$median * [dict get $clock_period $from] / [dict get $clock_period $domain]}]
        }
    }
    error "no closed clock gate to take the cost of a new one from"
}

array unset gating_groups
dict for {plain pins} $enable_flops {
    if {![info exists flop_class($plain)]} continue
    lappend gating_groups([list [dict get $pins C] [dict get $pins E] [dict get $pins polarity]]) $plain
}
array unset gating_rows
foreach key [array names gating_groups] {
    lassign $key clock enable polarity
    set flops $gating_groups($key)
    set first [lindex $flops 0]
    set cycles [expr {$window_ps / (1000.0 * [dict get $clock_period $domain_of($first)])}]
    if {[dict exists $window $enable]} {
        lassign [dict get $window $enable] high toggles
        set duty [expr {double($high) / $window_ps}]
        set origin "named enable"
    } else {
        set duty -1
        foreach plain $flops {
            if {[info exists visible_enable($plain)]} {
                lassign $visible_enable($plain) cell pin active_high
                set duty [lindex [get_property [$sta_cell($cell) find_pin $pin] activity] 1]
                break
            }
        }
        if {$duty >= 0} {
            set origin "visible enable"
            if {!$active_high} {
                set duty [expr {1.0 - $duty}]
            }
        } else {
            set origin "output toggles"
            set duty 0.0
            foreach plain $flops {
                set duty [expr {max($duty, min(1.0, $flop_toggles($plain) / $cycles))}]
            }
        }
    }
    if {!$polarity && $origin eq "named enable"} {
        set duty [expr {1.0 - $duty}]
    }
    set saving [expr {-[closed_gate_cost $domain_of($first)]}]
    foreach plain $flops {
        set saving [expr {$saving + (1.0 - $duty) * ($cell_internal_mw($plain) + [leaf_share $plain])}]
        if {$flop_class($plain) eq "mux"} {
            set saving [expr {$saving + $cell_mw([lindex $visible_enable($plain) 0])}]
        }
    }
    set where [expr {$role($first) eq "sink_root" ? "root" : "gated"}]
    set size [llength $flops]
    set group $first
    regexp {^(.+)\$_[A-Z0-9_]+_$} $first -> group
    set group [regsub -all {\[[0-9]+\]} $group {[*]}]
    add_row gating_rows "candidate|$domain_of($first) $where|$group" [list 1 $size $saving [expr {$size * $duty}]]
    foreach smallest {1 8} {
        if {$size >= $smallest} {
            add_row gating_rows "gating|$domain_of($first) $where|$smallest|$origin" [list 1 $size $saving]
        }
    }
}

# Records for the script, one table|key|subkey|values... line each
set file [open $out_dir/$name.breakdown w]
foreach key [lsort [array names domain_mw]] {
    lassign [split $key ,] domain part
    puts $file [format "domain|%s|%s|%d|%.6f" $domain $part $domain_cells($key) $domain_mw($key)]
}
foreach key [lsort [array names unit_mw]] {
    lassign [split $key ,] unit part
    puts $file [format "unit|%s|%s|%d|%.6f" $unit $part $unit_cells($key) $unit_mw($key)]
}
foreach key [lsort [array names flop_rows]] {
    lassign $flop_rows($key) count flops_mw leaf_mw toggling
    puts $file [format "%s|%d|%.6f|%.6f|%d" $key $count $flops_mw $leaf_mw $toggling]
}
foreach key [lsort [array names gating_rows]] {
    lassign $gating_rows($key) gates count saving duty_sum
    if {[string match candidate|* $key]} {
        puts $file [format "%s|%d|%d|%.6f|%.4f" $key $gates $count $saving [expr {$duty_sum / $count}]]
    } else {
        puts $file [format "%s|%d|%d|%.6f" $key $gates $count $saving]
    }
}
close $file
puts [format "%s: breakdown of %.3f mW over %d clock tree cells and %d flops, %d with RTL activity, %d of %d enable flops found" \
          $name $total_mw [expr {[array size role] - [array size flop_class]}] [array size flop_class] $toggles_known \
          $enable_flops_found [dict size $enable_flops]]
