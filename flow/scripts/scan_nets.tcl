# Scan chains and static fan-out trees by location, shared by the scan
# and placement stages.
#
# The scan stage stitches the chains from a quick placement without
# timing, and the placement stage stitches them again from the real one.
# The scan enable and test mode nets reach thousands of pins and carry a
# constant in both modes; their buffer trees are built here from the
# placed loads, since trees built before placement group pins by name
# and leave every leaf net spread over the strip (runs/10_scan_nets.rst).

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Bus bits are stored with escaped brackets
proc find_port {name} {
    set term [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
    if {$term eq "NULL"} {
        set term [[ord::get_db_block] findBTerm $name]
    }
    return $term
}

# The clock root mux that a register's clock comes from, through gates
# and buffers
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has an unconnected clock"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        if {[string match *mux2* $cell]} {
            return [plain [$source getName]]
        }
        set iterm [$source findITerm [expr {[string match *lclkp* $cell] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            error "clock of [$inst getName] comes from [$source getName]"
        }
    }
    error "clock of [$inst getName] is too deep"
}

proc first_stage {inst} {
    return [regexp {\.meta(_n)?(\[[0-9]+\])?\$} [plain [$inst getName]]]
}

# A chain's last flop drives its scan output in every mode, so it must
# be known once the reset is applied: a flop with an asynchronous reset or
# set that is not a synchronizer's first stage
proc chain_end {inst} {
    if {[first_stage $inst]} {
        return 0
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Splits one domain's flops into `count` chains by location: vertical
# slices of equal size, each walked in a serpentine of 40 um rows, and
# each chain ending on a flop that its reset sets (chain_end), swapped
# with the nearest such flop before it
proc order_chains {members count} {
    set placed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set size [expr {([llength $placed] + $count - 1) / $count}]
    set chains {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set part [lrange $placed [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
        set ordered [lsort -command {apply {{a b} {
            set band_a [expr {[lindex $a 2] / 40000}]
            set band_b [expr {[lindex $b 2] / 40000}]
            if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
            set direction [expr {$band_a % 2 ? -1 : 1}]
            return [expr {$direction * ([lindex $a 1] - [lindex $b 1])}]
        }}} $part]
        lappend chains [lmap entry $ordered {lindex $entry 0}]
    }

    # A slice of FIFO storage alone has no flop with a reset. It trades its
    # last flop for the nearest reset flop of a slice that has two or more.
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        if {[llength [end_positions $chain]] > 0} continue
        set last [expr {[llength $chain] - 1}]
        lassign [[lindex $chain $last] getLocation] x y
        set best {}
        set best_distance {}
        for {set other 0} {$other < [llength $chains]} {incr other} {
            if {$other == $index} continue
            set donor [lindex $chains $other]
            set ends [end_positions $donor]
            if {[llength $ends] < 2} continue
            foreach position $ends {
                lassign [[lindex $donor $position] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $other $position]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "no flop with a reset to end a chain of [llength $chain]"
        }
        lassign $best other position
        set donor [lindex $chains $other]
        set taken [lindex $donor $position]
        lset donor $position [lindex $chain $last]
        lset chain $last $taken
        lset chains $other $donor
        lset chains $index $chain
    }

    set result {}
    foreach chain $chains {
        set last [expr {[llength $chain] - 1}]
        for {set i $last} {$i >= 0 && ![chain_end [lindex $chain $last]]} {incr i -1} {
            if {[chain_end [lindex $chain $i]]} {
                set swap [lindex $chain $i]
                lset chain $i [lindex $chain $last]
                lset chain $last $swap
            }
        }
        if {![chain_end [lindex $chain $last]]} {
            error "no flop with a reset to end a chain of [llength $chain]"
        }
        lappend result $chain
    }
    return $result
}

proc end_positions {chain} {
    set positions {}
    for {set i 0} {$i < [llength $chain]} {incr i} {
        if {[chain_end [lindex $chain $i]]} {
            lappend positions $i
        }
    }
    return $positions
}

# A buffer of the library, from A to X, of any drive or delay
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_[0-9]+$} [[$inst getMaster] getName]]
}

# Scan data pins fed by a net, directly or through buffers
proc scan_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {$depth < 64 && [is_buffer [$iterm getInst]]} {
            set out [[[$iterm getInst] findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# The chains as stitched: a list of flop lists, by scan_in index. Every
# flop with a connected scan data pin must lie on a chain.
proc trace_chains {} {
    set chains {}
    for {set index 0} {[set port [find_port "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set chain {}
        set net [$port getNet]
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            if {[llength $loads] == 0} break
            if {[llength $loads] > 1} {
                error "scan chain $index forks at [$net getName]"
            }
            set flop [[lindex $loads 0] getInst]
            lappend chain $flop
            if {[llength $chain] > 100000} {
                error "scan chain $index loops"
            }
            set net [[$flop findITerm Q] getNet]
        }
        lappend chains $chain
    }
    set traced 0
    foreach chain $chains {
        incr traced [llength $chain]
    }
    set stitched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
            incr stitched
        }
    }
    if {$traced != $stitched} {
        error "scan chains reach $traced flops of $stitched with a scan data pin"
    }
    return $chains
}

# The net that a scan input feeds the chain by: behind the port's input
# buffer where it has one, so that the port keeps its buffer
proc scan_input_net {port} {
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        set out [[$buffer findITerm X] getNet]
        if {$out eq "NULL"} {
            set out [odb::dbNet_create [ord::get_db_block] "[plain [$buffer getName]]_out"]
            [$buffer findITerm X] connect $out
        }
        return $out
    }
    return $net
}

# The scan output gate of chain index (an AND of the chain's last Q with
# scan_en, from the scan stage), found from the port back through the
# port's buffers; its A pin, the chain's data input, is returned
proc scan_out_gate_input {index} {
    set out [find_port "scan_out\[$index\]"]
    set net [$out getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[plain [$inst getName]] eq "scan_out_gate_$index"} {
            return [$inst findITerm A]
        }
        if {![is_buffer $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    error "scan_out\[$index\] is not driven by scan_out_gate_$index"
}

# Restitches every chain from the flops' present locations. Each chain
# keeps its ports and its clock domain; a domain's chains share its flops
# out again in slices and serpentines. The last flop's Q drives the scan
# output, through the port's buffer where there is one.
proc restitch_chains {} {
    set block [ord::get_db_block]
    set chains [trace_chains]
    set domains {}
    set index 0
    foreach chain $chains {
        if {[llength $chain] == 0} {
            error "scan chain $index is empty"
        }
        set domain [clock_domain [lindex $chain 0]]
        foreach flop $chain {
            if {[clock_domain $flop] ne $domain} {
                error "scan chain $index mixes $domain and [clock_domain $flop]"
            }
        }
        dict lappend domains $domain $index
        incr index
    }
    set before [scan_length]
    dict for {domain indices} $domains {
        set members {}
        foreach index $indices {
            lappend members {*}[lindex $chains $index]
        }
        foreach index $indices chain [order_chains $members [llength $indices]] {
            # Scan output: the data pin of the chain's output gate
            set gate_input [scan_out_gate_input $index]
            set previous [scan_input_net [find_port "scan_in\[$index\]"]]
            foreach flop $chain {
                set scd [$flop findITerm SCD]
                $scd disconnect
                $scd connect $previous
                set previous [[$flop findITerm Q] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[plain [$flop getName]]_scan"]
                    [$flop findITerm Q] connect $previous
                }
            }
            $gate_input disconnect
            $gate_input connect $previous
        }
    }
    # Nets left with no load by the move, from flops that used to end a chain
    foreach chain $chains {
        foreach flop $chain {
            set q [[$flop findITerm Q] getNet]
            if {$q ne "NULL" && [llength [$q getITerms]] == 1 && [llength [$q getBTerms]] == 0} {
                [$flop findITerm Q] disconnect
                odb::dbNet_destroy $q
            }
        }
    }
    set after [scan_length]
    set retraced [trace_chains]
    set count 0
    foreach chain $retraced {
        incr count [llength $chain]
    }
    set total 0
    foreach chain $chains {
        incr total [llength $chain]
    }
    if {$count != $total || [llength $retraced] != [llength $chains]} {
        error "restitched chains hold $count flops in [llength $retraced] chains, against $total in [llength $chains]"
    }
    puts [format "scan chains restitched: %d chains, %d flops, scan data links %.0f um -> %.0f um (Manhattan)" \
        [llength $chains] $total $before $after]
}

# Total Manhattan length from each scan data pin to its driver
proc scan_length {} {
    set total 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || [set net [$scd getNet]] eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$scd getAvgXY] found x1 y1
        lassign [$driver getAvgXY] found x2 y2
        set total [expr {$total + (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    }
    return $total
}

# The net behind a port's input buffer
proc buffered_port_net {port} {
    set loads {}
    foreach iterm [[[find_port $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        error "$port is not behind one buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Splits located items {object x y} into groups of at most `size` by
# cutting the longer side of their bounding box at the median
proc bisect_items {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_items [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [bisect_items [lrange $sorted $half end] $size]]
}

# Rebuilds the buffer tree of a static net from the placed loads: leaf
# buffers at the centres of groups of at most `leaf_size` pins, then
# levels of branch buffers over at most `branch_size` buffers each, up to
# the net's driver. Returns the count of buffers added.
proc build_static_tree {net prefix leaf_size branch_size leaf_cell branch_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend items [list $iterm [expr {round($x)}] [expr {round($y)}]]
    }
    set added 0
    set level 0
    set size $leaf_size
    set cell $leaf_cell
    while {[llength $items] > $branch_size} {
        set next {}
        set group_index 0
        foreach group [bisect_items $items $size] {
            set sx 0
            set sy 0
            foreach item $group {
                incr sx [lindex $item 1]
                incr sy [lindex $item 2]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            set name "${prefix}_${level}_${group_index}"
            set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $branch
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $branch
            }
            lappend next [list [$buffer findITerm A] $cx $cy]
            incr group_index
            incr added
        }
        set items $next
        set size $branch_size
        set cell $branch_cell
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    return $added
}
