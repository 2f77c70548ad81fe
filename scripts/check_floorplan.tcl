# Holds the placed design and the flow's settings to the floorplan and scan targets
source $::env(FLOW_DIR)/floorplan_settings.tcl

read_db $::env(ODB)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Outline and starting utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - 1.5) < 0.03}] [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]

# Starting utilization is that of the floorplan: synthesized cells, taps
# and macros over the core. Scan flops and placement buffers come later and
# are reported beside it.
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

set start [odb::read_db [odb::dbDatabase_create] $::env(FLOORPLAN_ODB)]
set starting [utilization [[$start getChip] getBlock]]
set placed [utilization $block]
result utilization [expr {abs($starting - $target_utilization) <= 2.0}] \
    [format "%.2f%% at the floorplan (target %.0f +-2), %.2f%% placed" $starting $target_utilization $placed]

# Macros: role, orientation and grid place
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == [llength $macro_grid]}] "[llength $macros] macros, [llength $macro_grid] in the plan"

foreach entry $macro_grid {
    lassign $entry role master pattern column row orientation
    set found [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern [plain [$inst getName]]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        result macro_$role 0 "[llength $found] instances match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set placed [$inst getOrient]
    result orientation_$role [expr {$placed eq $orientation}] "[plain [$inst getName]] is $placed, plan $orientation"
    set status [$inst getPlacementStatus]
    result fixed_$role [expr {$status in {FIRM LOCKED}}] "placement status $status"
    dict set grid_place $column $row $box
}

# Channels between neighbouring macros of the grid
foreach row {0 1 2} {
    foreach column {0 1} {
        if {![dict exists $grid_place $column $row] || ![dict exists $grid_place [expr {$column + 1}] $row]} continue
        set gap [um [expr {[[dict get $grid_place [expr {$column + 1}] $row] xMin] - [[dict get $grid_place $column $row] xMax]}]]
        result channel_vertical_${row}_$column [expr {$gap >= 0.9 * $channel_vertical}] [format "%.1f um, plan %.0f" $gap $channel_vertical]
    }
}
foreach column {0 1 2} {
    foreach row {0 1} {
        if {![dict exists $grid_place $column $row] || ![dict exists $grid_place $column [expr {$row + 1}]]} continue
        set gap [um [expr {[[dict get $grid_place $column $row] yMin] - [[dict get $grid_place $column [expr {$row + 1}]] yMax]}]]
        result channel_horizontal_${row}_$column [expr {$gap >= 0.9 * $channel_horizontal}] [format "%.1f um, plan %.0f" $gap $channel_horizontal]
    }
}

# North and south channels: each macro row has room for its top and bottom
# edge pins, the north row included
set north_gap ""
set south_gap ""
foreach column {0 1 2} {
    if {[dict exists $grid_place $column 0]} {
        set gap [um [expr {[$core yMax] - [[dict get $grid_place $column 0] yMax]}]]
        if {$north_gap eq "" || $gap < $north_gap} {
            set north_gap $gap
        }
    }
    if {[dict exists $grid_place $column 2]} {
        set gap [um [expr {[[dict get $grid_place $column 2] yMin] - [$core yMin]}]]
        if {$south_gap eq "" || $gap < $south_gap} {
            set south_gap $gap
        }
    }
}
result channel_north [expr {$north_gap ne "" && $north_gap >= 0.9 * $channel_horizontal}] [format "%s um, plan %.0f" $north_gap $channel_horizontal]
result channel_south [expr {$south_gap ne "" && $south_gap >= 0.9 * $channel_horizontal}] [format "%s um, plan %.0f" $south_gap $channel_horizontal]

# Keep-outs: no standard cell within a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[plain [$inst getName]] at [plain [$macro getName]]"
        }
    }
}
result keep_out [expr {![llength $intruders]}] "[llength $intruders] cells inside a macro halo [lrange $intruders 0 4]"

# Pin sides: server west, uplinks east with uplink 0 to the north, the rest south
set die [$block getDieArea]
proc side {term {box ""}} {
    if {$box eq ""} {
        set box [$term getBBox]
    }
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set misplaced {}
set up0_lowest {}
set up1_highest {}
set top_layer_ok 1
foreach term [$block getBTerms] {
    set name [plain [$term getName]]
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        srv_* { set want west }
        up0_* - up1_* { set want east }
        default { set want south }
    }
    set got [side $term]
    if {$got ne $want} {
        lappend misplaced "$name $got"
    }
    set y [[$term getBBox] yMin]
    if {[string match up0_* $name] && ($up0_lowest eq "" || $y < $up0_lowest)} {
        set up0_lowest $y
    }
    if {[string match up1_* $name] && ($up1_highest eq "" || $y > $up1_highest)} {
        set up1_highest $y
    }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 4} {
                set top_layer_ok 0
            }
        }
    }
}
result pins [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result uplink_order [expr {$up0_lowest ne "" && $up1_highest ne "" && $up0_lowest > $up1_highest}] "uplink 0 pins above uplink 1 pins"
result pin_layers $top_layer_ok "signal pins on met1 to met4"

# Supply pins: met5 strap ends on the west and east edges
set supply_sides {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            dict incr supply_sides "[[$shape getTechLayer] getName] [side $term $shape]"
        }
    }
}
set supply_ok [expr {[dict exists $supply_sides "met5 west"] && [dict exists $supply_sides "met5 east"]}]
foreach key [dict keys $supply_sides] {
    if {$key ni {"met5 west" "met5 east"}} {
        set supply_ok 0
    }
}
result supply_pins $supply_ok "$supply_sides"

# Signal routing layers: no signal wire above met4, and the flow routes on met1 to met4
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 4} {
            incr high_wires
        }
    }
}
result wire_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above met4"

set layer_settings {}
foreach script [glob $::env(FLOW_DIR)/scripts/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
            lappend layer_settings [list [file tail $script] $arguments]
        }
    }
    close $file
}
set layers_ok [expr {[llength $layer_settings] > 0}]
foreach setting $layer_settings {
    if {![regexp -- {-signal met1-met4} [lindex $setting 1]] || [regexp -- {met5} [lindex $setting 1]]} {
        set layers_ok 0
    }
}
result routing_layers $layers_ok "flow settings $layer_settings"

# Scan chains, once stitched: at most 1,200 flops, one clock domain each,
# never ending on a synchronizer's first stage
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *mux2* $cell]} { return [plain [$inst getName]] }
        if {[string match *dlclkp* $cell]} {
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} { return [plain [$inst getName]] }
    }
    return ""
}

# The scan flop that a net feeds on SCD, and the ports that it reaches,
# through the buffers that repair added
proc is_buffer {inst} {
    return [string match {*__*buf_[0-9]*} [[$inst getMaster] getName]]
}

# The AND of a chain's last flop with scan_en that drives each scan output,
# of the stitched cell's function at any drive, since repair resizes it
proc is_scan_out_gate {inst} {
    regsub {_[0-9]+$} $::scan_out_gate_cell {} function
    return [expr {[regexp "^${function}_\[0-9\]+\$" [[$inst getMaster] getName]]
        && [regexp {^scan_out_gate_[0-9]+$} [plain [$inst getName]]]}]
}

# The input port that a net comes from, back through buffers
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [plain [$term getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc scan_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 16} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    lappend ports [plain [$term getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend flops $inst
                } elseif {$pin eq "A" && ([is_buffer $inst] || [is_scan_out_gate $inst])} {
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
    }
    return [list $flops $ports]
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    set input [$inst findITerm SCD]
    if {$input eq "NULL"} continue
    incr scan_flops
    set net [$input getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr stitched
    }
}

# Each chain runs from scan_in[i] to scan_out[i]
set chains 0
set chained 0
foreach term [$block getBTerms] {
    set name [plain [$term getName]]
    if {![regexp {^scan_in\[([0-9]+)\]$} $name -> index]} continue
    incr chains
    set net [$term getNet]
    set length 0
    set domains {}
    set last ""
    set ports {}
    set forks 0
    while {$net ne "NULL" && $length <= 5000} {
        lassign [scan_loads $net] next ports
        if {[llength $next] > 1} {
            incr forks
        }
        if {![llength $next]} break
        set next [lindex $next 0]
        incr length
        set last $next
        dict incr domains [clock_root [$next findITerm CLK]]
        set net [[$next findITerm Q] getNet]
    }
    incr chained $length
    result chain_length_$name [expr {$length > 0 && $length <= $scan_chain_limit && !$forks}] "$length flops, limit $scan_chain_limit"
    result chain_domain_$name [expr {[dict size $domains] == 1}] "domains [dict keys $domains]"
    set end [expr {$last eq "" ? "" : [plain [$last getName]]}]
    result chain_end_$name [expr {$end ne "" && ![regexp {\.meta(_n)?(\[[0-9]+\])?\$} $end]}] "ends on $end"
    result chain_out_$name [expr {"scan_out\[$index\]" in $ports}] "last flop reaches $ports"
    # Low in functional mode: the port's gate takes scan_en on B
    set gate [$block findInst "scan_out_gate_$index"]
    set enable [expr {$gate eq "NULL" ? "" : [source_port [[$gate findITerm B] getNet]]}]
    result chain_gate_$name [expr {$gate ne "NULL" && [is_scan_out_gate $gate] && $enable eq "scan_en"}] \
        "scan_out_gate_$index [expr {$gate eq "NULL" ? "missing" : "gated by [expr {$enable eq "" ? "no port" : $enable}]"}]"
}
result chain_count [expr {$chains == $scan_chain_count}] "$chains chains, plan $scan_chain_count"
result chain_flops [expr {$stitched == $scan_flops && $chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# The keep-out items run apart from the floorplan targets (KEEPOUT=1):
# place-21 still leaves logic in six soft blockages,
# an open item, and CI runs only their failing case
if {[info exists ::env(KEEPOUT)] && $::env(KEEPOUT)} {
    # Soft blockages keep logic out of the channels, but the flow itself puts
    # some cells there by rule: taps, repair buffers, a tie cell beside each
    # SRAM pin that it holds, and the flop that captures each SRAM read bit
    # beside its pin. Any other cell whose centre lies inside is placer logic.
    proc source_iterm {net} {
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                return $driver
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return NULL
    }

    proc placed_by_rule {inst} {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || [is_buffer $inst]} {
            return 1
        }
        if {[string match *__conb_* [$master getName]]} {
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    if {![[[$load getInst] getMaster] isBlock]} {
                        return 0
                    }
                    incr loads
                }
            }
            return [expr {$loads > 0}]
        }
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            return 0
        }
        set source [source_iterm [$data getNet]]
        return [expr {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]
            && [string match dout* [[$source getMTerm] getName]]}]
    }

    set soft_blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft_blockages [$blockage getBBox]
        }
    }
    result soft_blockages [expr {[llength $soft_blockages] > 0}] "[llength $soft_blockages] in the floorplan"

    set logic [lrepeat [llength $soft_blockages] {}]
    set by_rule [lrepeat [llength $soft_blockages] 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index 0
        foreach keep $soft_blockages {
            if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
                if {[placed_by_rule $inst]} {
                    lset by_rule $index [expr {[lindex $by_rule $index] + 1}]
                } else {
                    set cells [lindex $logic $index]
                    lappend cells "[plain [$inst getName]] ([regsub {^.*__} [[$inst getMaster] getName] {}])"
                    lset logic $index $cells
                }
            }
            incr index
        }
    }

    set index 0
    foreach keep $soft_blockages {
        set cells [lindex $logic $index]
        result soft_blockage_$index [expr {![llength $cells]}] [format "x %.1f to %.1f, y %.1f to %.1f um: %d logic cells, %d placed by rule %s" \
            [um [$keep xMin]] [um [$keep xMax]] [um [$keep yMin]] [um [$keep yMax]] [llength $cells] [lindex $by_rule $index] [lrange $cells 0 4]]
        incr index
    }
}

if {$failures} {
    puts "check_floorplan: $failures targets missed"
    exit 1
}
puts "check_floorplan: all targets met"
