# Outline and utilization of npv_gateway at the floorplan and at the end of the flow

set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/2_floorplan.odb"}]
set final_odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/flow/final.odb"}]

# Targets of the specification (Targets: a 3:2 rectangle at 47% starting utilization)
set utilization_low 46.0
set utilization_high 48.0
set aspect_target 1.5
set aspect_tolerance 0.02
# Cells may fill at most 70% of the core at the end, so that routing and the late repair buffers keep room between the macros
set utilization_ceiling 70.0

set failures 0

proc result {name ok detail} {
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

foreach path [list $floorplan_odb $final_odb] {
    if {![file exists $path]} {
        puts "FAIL database: $path not found"
        puts "utilization: FAIL"
        exit 1
    }
}

read_db $final_odb
set final_block [ord::get_db_block]
set floorplan_block [[[odb::read_db [odb::dbDatabase_create] $floorplan_odb] getChip] getBlock]

# A bad case changes the loaded databases in memory
if {[info exists ::env(CASE)]} {
    puts "utilization: case $::env(CASE)"
    source $::env(CASE)
}

proc rect_um {block rect} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    return [list [expr {[$rect dx] / $dbu}] [expr {[$rect dy] / $dbu}]]
}

# Standard cells with taps, and macros; fill is left out
proc cell_area_um2 {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    }
    return $area
}

foreach {stage block path} [list floorplan $floorplan_block $floorplan_odb final $final_block $final_odb] {
    lassign [rect_um $block [$block getDieArea]] die_width die_height
    lassign [rect_um $block [$block getCoreArea]] core_width core_height
    if {$die_height <= 0 || $core_height <= 0} {
        result ${stage}_outline 0 "empty die or core in $path"
        continue
    }
    set core_area [expr {$core_width * $core_height}]
    set utilization [expr {100.0 * [cell_area_um2 $block] / $core_area}]
    puts [format "%s (%s): die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
              $stage $path $die_width $die_height $core_width $core_height $utilization]

    foreach {outline width height} [list die $die_width $die_height core $core_width $core_height] {
        set aspect [expr {$width / $height}]
        set off [expr {abs($aspect / $aspect_target - 1.0)}]
        result ${stage}_${outline}_aspect [expr {$off <= $aspect_tolerance}] \
            [format "%.4f, %.2f%% from 3:2 (limit %.0f%%)" $aspect [expr {100.0 * $off}] [expr {100.0 * $aspect_tolerance}]]
    }

    if {$stage eq "floorplan"} {
        result starting_utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
            [format "%.2f%% (target 47%%, %.1f to %.1f)" $utilization $utilization_low $utilization_high]
    } else {
        result final_utilization [expr {$utilization < $utilization_ceiling}] \
            [format "%.2f%% (ceiling %.0f%%)" $utilization $utilization_ceiling]
    }
}

if {$failures} {
    puts "utilization: FAIL, $failures checks"
    exit 1
}
puts "utilization: PASS"
