# Reach of each clock tree on the placed design, for the insertion budget
# (Specification of npv_gateway, Clock insertion): the clock pins and root
# muxes, the Manhattan distance from each functional clock's pin to its
# registers (farthest, and how many lie beyond 3.0 mm), and the scan
# clock's feed from clk_scan to each root mux. Reads ODB (default
# build/flow/3_place.odb) with the functional constraints.
source $::env(FLOW_DIR)/platform.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/3_place.odb"}]
if {![file exists $odb]} {
    puts "clock_reach: FAIL, $odb not found"
    exit 1
}
set ::env(SDC) constraints/func.sdc
read_timing_views
read_db $odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc pin_center {port} {
    global block dbu
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        error "no port $port"
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc inst_center_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc root_mux {port} {
    global block
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no clock mux on $port"
}

lassign [pin_center clk_scan] scan_x scan_y
puts [format "clk_scan pin at (%.1f, %.1f) um" $scan_x $scan_y]
foreach {clock port} {core clk_core cfg clk_cfg up0_rx clk_up0_rx up1_rx clk_up1_rx up_tx clk_up_tx} {
    lassign [pin_center $port] px py
    set mux [root_mux $port]
    lassign [inst_center_um $mux] mx my
    set feed [expr {(abs($mx - $scan_x) + abs($my - $scan_y)) / 1000.0}]
    set count 0
    set far 0
    set farthest 0.0
    set where ""
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        lassign [inst_center_um $inst] x y
        set reach [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
        incr count
        if {$reach > 3.0} {
            incr far
        }
        if {$reach > $farthest} {
            set farthest $reach
            set where [format "%s at (%.0f, %.0f)" [$inst getName] $x $y]
        }
    }
    if {$count == 0} {
        puts "clock_reach: FAIL, no register of clock $clock"
        exit 1
    }
    puts [format "%-7s pin (%.1f, %.1f), mux at (%.1f, %.1f), scan feed %.2f mm; %d registers, %d beyond 3.0 mm, farthest %.2f mm: %s" \
              $clock $px $py $mx $my $feed $count $far $farthest $where]
}
