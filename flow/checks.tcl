# Checks that stop the flow: constraints, macros and supplies

# Every endpoint constrained, no clock missing, no loop
proc check_constraints {} {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
    if {!$clean} {
        error "check_setup found unconstrained or unclocked points"
    }
}

# Every path between two clocks is bounded by a crossing exception
proc check_crossings {} {
    set open 0
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} continue
            set ends [find_timing_paths -from $launch -to $capture -path_delay max \
                -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach end $ends {
                if {![$end is_path_delay]} {
                    puts "crossing without a bound: [get_full_name [[$end path] pin]] ([get_name $launch] to [get_name $capture])"
                    incr open
                }
            }
        }
    }
    if {$open} {
        error "$open crossing endpoints without set_max_delay"
    }
}

# Macros placed, inside the core, on the grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            error "macro $name is off the 5 nm grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Every supply pin on a supply net, and each net's shapes connected
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.rpt
    }
}
