# Antenna repair on the routed design, judged by check_antennas on the
# router's own wires (the sign-off's antenna check runs the same command
# on the final database). repair_antennas judges the global router's
# segments instead: in the ninth ECO pass's antenna round on this design
# it found 432 nets (with a ratio margin of 20%) where the detailed wires
# broke the rule on 282, and left 49 nets over it, most of them with no
# diode at the failing pin (runs/23_closure.rst).
#
# Each pin over a rule is given the diodes that the technology LEF's
# diffusion-area tables ask for at its ratio times a margin: for a pin at
# a partial ratio P against a required ratio R, which the table gives for
# the diffusion area already on the piece, the piece needs the area at
# which the table reaches P times the margin. Sourced by eco.tcl (tenth
# pass on) and eco_hold_route.tcl (ECO_ANTENNA_REPAIR=diodes).

# The diffusion-area tables of each layer of the platform's technology
# LEF: a dict of layer -> {side {d r d r ...} area {d r ...}}
proc antenna_tables {} {
    set tlef $::platform_dir/lef/sky130_fd_sc_hd.tlef
    set file [open $tlef]
    set text [read $file]
    close $file
    set tables {}
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s+\((.*)\)\s*;} $line -> side points]} {
            set values [regexp -all -inline {[0-9.eE+-]+} $points]
            dict set tables $layer [expr {$side ne "" ? "side" : "area"}] $values
        }
    }
    if {![dict exists $tables met3 side]} {
        error "no diffusion side-area table for met3 in $tlef"
    }
    return $tables
}

# Gate areas of the input pins and diffusion areas of the diode in the
# platform's cell LEF: a dict of master/pin -> area
proc antenna_pin_areas {} {
    set lef $::platform_dir/lef/sky130_fd_sc_hd_merged.lef
    set file [open $lef]
    set text [read $file]
    close $file
    set areas {}
    set macro ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)\s*;} $line -> kind area]} {
            dict set areas $macro/$pin $area
        }
    }
    if {![dict exists $areas sky130_fd_sc_hd__diode_2/DIODE]} {
        error "no diffusion area for sky130_fd_sc_hd__diode_2/DIODE in $lef"
    }
    return $areas
}

# The instance and terminal of a pin that the antenna report names. The
# report writes a name's backslashes doubled on some instances (the SRAMs'
# hierarchical names), and as they stand on others.
proc report_pin {pin} {
    set block [ord::get_db_block]
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list \\\\ \\] $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "antenna report names pin $pin of no instance"
    }
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    if {$iterm eq "NULL"} {
        error "antenna report names pin $pin, which [$inst getName] lacks"
    }
    return [list $inst $iterm]
}

# The value of a piecewise-linear table at d, extrapolated by its last
# slope past the last point
proc pwl_value {points d} {
    set n [expr {[llength $points] / 2}]
    for {set i 1} {$i < $n} {incr i} {
        set d0 [lindex $points [expr {2 * $i - 2}]]
        set r0 [lindex $points [expr {2 * $i - 1}]]
        set d1 [lindex $points [expr {2 * $i}]]
        set r1 [lindex $points [expr {2 * $i + 1}]]
        if {$d <= $d1 || $i == $n - 1} {
            if {$d1 == $d0} {
                return $r1
            }
            return [expr {$r0 + ($d - $d0) * ($r1 - $r0) / ($d1 - $d0)}]
        }
    }
    return [lindex $points 1]
}

# The least d at which the table reaches r (0 where its first value does)
proc pwl_inverse {points r} {
    set n [expr {[llength $points] / 2}]
    if {$r <= [lindex $points 1]} {
        return 0.0
    }
    for {set i 1} {$i < $n} {incr i} {
        set d0 [lindex $points [expr {2 * $i - 2}]]
        set r0 [lindex $points [expr {2 * $i - 1}]]
        set d1 [lindex $points [expr {2 * $i}]]
        set r1 [lindex $points [expr {2 * $i + 1}]]
        if {($r <= $r1 || $i == $n - 1) && $r1 > $r0} {
            return [expr {$d0 + ($r - $r0) * ($d1 - $d0) / ($r1 - $r0)}]
        }
    }
    error "table $points never reaches $r"
}

# check_antennas on the design as routed, parsed: a list of violations,
# each a dict of net, pin, master, layer, kind (side or area), ratio and
# required. A rule of another kind (cumulative) or a line that does not
# parse stops the session, so that no violation is passed over.
proc antenna_violations {report_file} {
    set count [check_antennas -report_file $report_file]
    set file [open $report_file]
    set text [read $file]
    close $file
    set violations {}
    set net ""
    set pin ""
    set master ""
    set layer ""
    set ratio ""
    foreach line [split $text \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name cell]} {
            set pin $name
            set master $cell
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.eE+-]+)} $line -> which value]} {
            set ratio $value
        } elseif {[string match *VIOLATED* $line]} {
            if {![regexp {Required ratio:\s+([0-9.eE+-]+)\s+\((Side area|Gate area)\)} $line -> required kind]} {
                error "antenna report line not handled: $line"
            }
            lappend violations [dict create net $net pin $pin master $master layer $layer \
                                    kind [expr {$kind eq "Side area" ? "side" : "area"}] \
                                    ratio $ratio required $required]
        }
    }
    if {$count > 0 && [llength $violations] == 0} {
        error "check_antennas found $count nets over a rule and the report names none"
    }
    puts "antenna: $count nets over a rule, [llength $violations] pin violations"
    return $violations
}

# Diodes that a violation asks for at the margin: the diffusion area at
# which the layer's table reaches ratio * margin, less the area at which
# it gives the required ratio now, in diodes of diode_area, at least one
proc diodes_needed {violation margin tables diode_area} {
    set layer [dict get $violation layer]
    set kind [dict get $violation kind]
    if {![dict exists $tables $layer $kind]} {
        error "no $kind table for layer $layer"
    }
    set points [dict get $tables $layer $kind]
    set now [pwl_inverse $points [dict get $violation required]]
    set want [pwl_inverse $points [expr {[dict get $violation ratio] * $margin}]]
    return [expr {max(1, int(ceil(($want - $now) / $diode_area)))}]
}

# count diodes beside each pin of pins (a dict of pin -> count), connected
# to the pin's net and placed on the instance's row; they are legalized
# with every other cell locked, and the design's supplies connected.
# Returns the diodes made.
proc insert_diodes {pins prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set made {}
    set number 0
    dict for {pin count} $pins {
        lassign [report_pin $pin] inst iterm
        set net [$iterm getNet]
        set box [$iterm getBBox]
        for {set i 0} {$i < $count} {incr i} {
            while {[$block findInst $prefix$number] ne "NULL"} {
                incr number
            }
            set diode [odb::dbInst_create $block $master $prefix$number]
            [$diode findITerm DIODE] connect $net
            if {[[$inst getMaster] isBlock]} {
                # at the SRAM's pin; the legalizer takes it to the
                # nearest row outside the macro
                $diode setLocation [$box xMin] [$box yMin]
            } else {
                $diode setLocation [$box xMin] [[$inst getBBox] yMin]
                $diode setOrient [$inst getOrient]
            }
            $diode setPlacementStatus PLACED
            lappend made $diode
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $made $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    return $made
}

# The pins of the violations with the diodes each asks for (the most that
# any of its layers asks, at most max_count), as a dict of pin -> count.
# Pins on a block (an SRAM) are left out unless macros is 1: its view
# gives each input 0.06 um2 of gate area, so that a long wire into one
# asks for many diodes, and the sessions buffer such pins; an SRAM input
# that the route of a session's changes leaves over a rule takes diodes
# (up to max_count) where macros is 1.
proc diode_counts {violations margin max_count {macros 0}} {
    set tables [antenna_tables]
    set areas [antenna_pin_areas]
    set diode_area [dict get $areas sky130_fd_sc_hd__diode_2/DIODE]
    set block [ord::get_db_block]
    set pins {}
    foreach violation $violations {
        set pin [dict get $violation pin]
        lassign [report_pin $pin] inst iterm
        if {[[$inst getMaster] isBlock] && !$macros} continue
        set count [expr {min($max_count, [diodes_needed $violation $margin $tables $diode_area])}]
        if {![dict exists $pins $pin] || [dict get $pins $pin] < $count} {
            dict set pins $pin $count
        }
    }
    return $pins
}
