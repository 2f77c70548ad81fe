# Scan: flops become scan flops, then 24 chains stitched by location,
# one clock domain to a chain and at most 1,200 flops each
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/floorplan_settings.tcl

read_timing_views
read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

set chain_count $scan_chain_count
set chain_limit $scan_chain_limit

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

proc port_net {name} {
    set term [find_port $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $term connect $net
    }
    return $net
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

# Scan twins: the same flop with SCD and SCE, prefix s. The twin has more
# pins, so it is a new instance that takes over the name and connections.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "no scan flop for [$master getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_enable
    lappend flops $scan
}
global_connect
puts "[llength $flops] scan flops"

# Locations from a quick placement without timing
global_placement -skip_io -density 0.5

# Domains and their share of the chains
set domains {}
foreach inst $flops {
    dict lappend domains [clock_domain $inst] $inst
}
set allocation {}
set used 0
dict for {domain members} $domains {
    set count [expr {([llength $members] + $chain_limit - 1) / $chain_limit}]
    dict set allocation $domain $count
    incr used $count
}
# With more flops than 24 chains of 1,200 hold, each domain keeps one chain
# and the rest follow the flop counts; the floorplan check reports the
# chains over the limit
if {$used > $chain_count} {
    puts "WARNING: $used chains of at most $chain_limit needed for [llength $flops] flops, $chain_count stitched"
    set used 0
    dict for {domain members} $domains {
        dict set allocation $domain 1
        incr used
    }
}
while {$used < $chain_count} {
    set busiest ""
    set load 0
    dict for {domain members} $domains {
        set each [expr {double([llength $members]) / [dict get $allocation $domain]}]
        if {$each > $load} {
            set busiest $domain
            set load $each
        }
    }
    dict incr allocation $busiest
    incr used
}

# Chains by location: each domain in vertical slices, each slice walked
# in a serpentine of 40 um rows
proc first_stage {inst} {
    return [regexp {\.meta(_n)?(\[[0-9]+\])?\$} [plain [$inst getName]]]
}

set chains {}
dict for {domain members} $domains {
    set count [dict get $allocation $domain]
    set placed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set size [expr {([llength $placed] + $count - 1) / $count}]
    for {set slice 0} {$slice < $count} {incr slice} {
        set members [lrange $placed [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
        set ordered [lsort -command {apply {{a b} {
            set band_a [expr {[lindex $a 2] / 40000}]
            set band_b [expr {[lindex $b 2] / 40000}]
            if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
            set direction [expr {$band_a % 2 ? -1 : 1}]
            return [expr {$direction * ([lindex $a 1] - [lindex $b 1])}]
        }}} $members]
        set chain [lmap entry $ordered {lindex $entry 0}]

        # A chain never ends on a synchronizer's first stage
        set last [expr {[llength $chain] - 1}]
        for {set i $last} {$i >= 0 && [first_stage [lindex $chain $last]]} {incr i -1} {
            if {![first_stage [lindex $chain $i]]} {
                set swap [lindex $chain $i]
                lset chain $i [lindex $chain $last]
                lset chain $last $swap
            }
        }
        lappend chains [list $domain $chain]
    }
}

# Stitch: scan_in to the first flop, Q to SCD down the chain, last Q to scan_out
set index 0
foreach entry $chains {
    lassign $entry domain chain
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[plain [$inst getName]]_scan"]
            [$inst findITerm Q] connect $previous
        }
    }

    # The tie that held scan_out low goes
    set out [find_port "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set tie [$driver getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    # The chain's last net takes the port's name, so the SDC finds its clock
    $previous rename [$out getName]
    $out connect $previous
    puts [format "chain %2d: %4d flops, %s" $index [llength $chain] $domain]
    incr index
}

write_db $::env(OUT)
