# Clock gates split by placement region
#
# One RTL gate can clock a thousand flops spread over a millimetre, and a
# gate of twenty flops can have them 700 um apart. Either way the tree below
# the gate is slower than its neighbours', and the tree builder then delays
# every other branch of the clock to match. Each such gate is copied once
# for every group of at most group_size sinks within about span um, the
# groups found by k-means on the placed sinks, and each copy sits at its
# group's centre with the same clock, enable and test enable as the
# original. The logic is unchanged: every copy passes the same edges.

proc sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# k-means from seeds spread along the sinks' longer axis
proc group_sinks {locations count} {
    set xs [lmap location $locations {lindex $location 0}]
    set ys [lmap location $locations {lindex $location 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order [lsort -integer -indices [lmap location $locations {lindex $location $axis}]]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        set index [lindex $order [expr {int(($group + 0.5) * [llength $order] / $count)}]]
        lappend centres [lindex $locations $index]
    }
    set members {}
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat [llength $locations] 0]
        set sums [lrepeat $count {0 0 0}]
        set index 0
        foreach location $locations {
            lassign $location x y
            set best 0
            set best_distance Inf
            set group 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $group
                }
                incr group
            }
            lset members $index $best
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
            incr index
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return [list $members $centres]
}

proc split_clock_gates {group_size span} {
    set block [ord::get_db_block]
    set report {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set count [llength $sinks]
        if {$count < 2} continue
        set locations [lmap sink $sinks {sink_location $sink}]
        set xs [lmap location $locations {lindex $location 0}]
        set ys [lmap location $locations {lindex $location 1}]
        set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set groups [expr {max(int(ceil($count / double($group_size))), int(ceil($extent / $span)))}]
        if {$groups < 2} continue
        lassign [group_sinks $locations $groups] members centres
        set name [$gate getName]
        set copies 0
        for {set group 0} {$group < $groups} {incr group} {
            set group_sinks {}
            foreach sink $sinks member $members {
                if {$member == $group} {
                    lappend group_sinks $sink
                }
            }
            if {![llength $group_sinks]} continue
            lassign [lindex $centres $group] x y
            if {$copies == 0} {
                set copy $gate
                set net $output
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "${name}_region_$group"]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_region_$group"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach sink $group_sinks {
                    $sink disconnect
                    $sink connect $net
                }
            }
            $copy setLocation [expr {int($x) / 460 * 460}] [expr {int($y) / 2720 * 2720}]
            $copy setPlacementStatus PLACED
            incr copies
        }
        lappend report [format "%-60s %5d sinks over %6.0f um, %3d gates" $name $count $extent $copies]
    }
    return $report
}
