# The cfg interrupt register moved into the middle of the first soft
# blockage: the blockage check must fail
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    if {[string match {cfg_irq*} [string map {\\ {}} [$inst getName]]]
        && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        set register $inst
    }
}
if {$register eq ""} {
    error "no cfg_irq register in the design"
}

set blockage ""
foreach candidate [$block getBlockages] {
    if {[$candidate isSoft]} {
        set blockage $candidate
        break
    }
}
if {$blockage eq ""} {
    error "no soft blockage in the floorplan"
}

set keep [$blockage getBBox]
set size [[$register getMaster] getWidth]
$register setLocation [expr {([$keep xMin] + [$keep xMax] - $size) / 2}] [expr {([$keep yMin] + [$keep yMax]) / 2}]
