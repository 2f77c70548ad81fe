# Local clock buffers for registers at the far ends of long clock nets.
#
# Below the trunk, a gate's or tap's net can reach registers up to 2.9 mm
# apart. On grt-9's database every net whose registers spanned less than
# 200 um (half-perimeter) kept its registers' clock slew within 150 ps at
# tt_025C_1v80 with global-route parasitics; of the longer ones, 127 nets
# put 1,394 register clock pins over it, up to 741 ps, all of them driven
# by clkbuf_16 through the wire's resistance. The same pins read 1.5
# times slower at ss_100C_1v60 (median), and every pin over 150 ps at
# tt_025C_1v80 was over 221 ps there. A net with a register clock pin over
# the limit has its registers cut by median bisection into groups that
# span less than 200 um, and each group gets a clock buffer at its centre.
# Other loads (taps, gates, buffers and macros) stay on the net.

# Groups of located items {object x y} that each span less than `limit`
# dbu of half-perimeter
proc clock_groups {items limit} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || $width + $height < $limit} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [clock_groups [lrange $sorted $half end] $limit]]
}

proc is_register {inst} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# Splits the register sinks of every clock net that has a register clock
# pin over `slew_limit` ns at the session's corner, so that each group
# spans less than `limit_um`; returns the count of buffers added
proc split_clock_sinks {slew_limit limit_um cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set nets {}
    set pins 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![is_register $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
            incr pins
        }
    }
    puts "clock sinks: $pins register clock pins over $slew_limit ns on [dict size $nets] nets"
    set added 0
    set split 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![regexp {__(clkbuf_[0-9]+|sdlclkp_[0-9]+|dlclkp_[0-9]+)$} [[[$driver getInst] getMaster] getName]]} continue
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
            lassign [$iterm getAvgXY] found x y
            lappend items [list $iterm [expr {round($x)}] [expr {round($y)}]]
        }
        if {[llength $items] == 0} continue
        # A net whose registers lie close together still gets one buffer
        # beside them, away from the net's long wire
        set groups [clock_groups $items [expr {round($limit_um * $dbu)}]]
        incr split
        set index 0
        foreach group $groups {
            set sx 0
            set sy 0
            foreach item $group {
                incr sx [lindex $item 1]
                incr sy [lindex $item 2]
            }
            set buffer_name "[string map {\\ {} \[ _ \] _ . _} $name]_local_$index"
            set buffer [odb::dbInst_create $block $master $buffer_name]
            $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set local [odb::dbNet_create $block "${buffer_name}_net"]
            $local setSigType CLOCK
            [$buffer findITerm X] connect $local
            [$buffer findITerm A] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $local
            }
            incr added
            incr index
        }
    }
    puts "clock sinks: $split nets split, $added local buffers ($cell)"
    return $added
}
