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
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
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
