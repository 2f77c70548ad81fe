# Helpers of the stages that reroute a routed database (antenna rounds and
# the timing ECO)

# The signal nets on an instance's pins, added to a dict by name
proc add_instance_nets {nets_name inst} {
    upvar $nets_name nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}

# Destroys the wires of a dict of nets, which the router then lays again
# from their guides; returns how many had one
proc destroy_wires {nets} {
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Wires that the router reads back wrongly. A path that turns and then
# carries an extended point stops it with DRT-1010, and a segment that ends
# in a non-zero extension is dropped without a warning, which leaves the
# net open. Both are rewritten with the same geometry, and a wire that
# cannot be rewritten loses its route.

# A wire as a list of paths {layer type items}; items are P x y, E x y ext,
# V via or T via. Empty for a wire with junctions or other statements.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne {}} {
                lappend paths $path
            }
            set path [list [$decoder getLayer] [$decoder getWireType] {}]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lset path 2 end+1 [list P {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lset path 2 end+1 [list E {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lset path 2 end+1 [list V [$decoder getVia]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset path 2 end+1 [list T [$decoder getTechVia]]
        } else {
            $decoder -delete
            return {}
        }
    }
    $decoder -delete
    if {$path ne {}} {
        lappend paths $path
    }
    return $paths
}

proc write_wire_paths {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer type items
        $encoder newPath $layer $type
        foreach item $items {
            switch [lindex $item 0] {
                P { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                E { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
                V { $encoder addVia [lindex $item 1] }
                T { $encoder addTechVia [lindex $item 1] }
            }
        }
    }
    $encoder end
    $encoder -delete
}

# Kinds of extended point in a wire: turn (an extended point after a turn
# on one layer) and odd (a non-zero extension). A pin or rule entry in
# the wire does not end the path: the router reads through it.
proc extended_kinds {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set kinds {}
    set points {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lappend points [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y extension
            if {$extension != 0} {
                dict set kinds odd 1
            }
            if {[llength $points] >= 2} {
                lassign [lrange $points end-1 end] before last
                if {([lindex $last 0] == [lindex $before 0]) != ($x == [lindex $last 0])} {
                    dict set kinds turn 1
                }
            }
            lappend points [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set points [lrange $points end end]
        } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                  || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set points {}
        }
    }
    $decoder -delete
    return [dict keys $kinds]
}

# Splits each path at every turn on one layer, and writes an extension of
# half the width, the default end, as a plain point. Returns 0 where an
# extension of another length is left.
proc rewrite_paths {paths_name} {
    upvar $paths_name paths
    set result {}
    foreach path $paths {
        lassign $path layer type items
        set current {}
        set points {}
        set half [expr {[$layer getWidth] / 2}]
        foreach item $items {
            set kind [lindex $item 0]
            if {$kind eq "V" || $kind eq "T"} {
                lappend current $item
                set via [lindex $item 1]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set half [expr {[$layer getWidth] / 2}]
                set points [lrange $points end end]
                continue
            }
            if {$kind eq "E" && [lindex $item 3] != 0} {
                if {[lindex $item 3] != $half} {
                    return 0
                }
                set item [list P {*}[lrange $item 1 2]]
            }
            set point [lrange $item 1 2]
            if {[llength $points] >= 2} {
                lassign [lrange $points end-1 end] before last
                if {([lindex $last 0] == [lindex $before 0]) != ([lindex $point 0] == [lindex $last 0])} {
                    lappend result [list [lindex $path 0] $type $current]
                    lset path 0 $layer
                    set current [list [list P {*}$last]]
                    set points [list $last]
                }
            }
            lappend current $item
            lappend points $point
        }
        lappend result [list [lindex $path 0] $type $current]
    }
    set paths $result
    return 1
}

# Rewrites or unroutes every wire the router would misread; returns the
# counts {rewritten unrouted}
proc mend_extended_wires {} {
    set rewritten 0
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || ![llength [extended_kinds $wire]]} continue
        set paths [wire_paths $wire]
        if {$paths ne {} && [rewrite_paths paths]} {
            write_wire_paths $wire $paths
            incr rewritten
        } else {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    return [list $rewritten $unrouted]
}

# Each net's pins with their cells' places, to find the nets that an
# edit touched
proc net_pin_places {} {
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

proc touched_nets {before} {
    set nets {}
    dict for {name pins} [net_pin_places] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set nets $name [[ord::get_db_block] findNet $name]
        }
    }
    return $nets
}

# Unrouted nets of two pins or more that have no guide, which the router
# would leave open without a warning
proc unguided_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} {
            incr count
        }
    }
    return $count
}
