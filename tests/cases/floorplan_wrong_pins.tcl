# Server input valid moved to the east edge: the pin side check must fail
set term [[ord::get_db_block] findBTerm srv_in_valid]
foreach pin [$term getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [[ord::get_db_block] getDieArea]
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create $term]
    odb::dbBox_create $moved $layer [expr {[$die xMax] - 1000}] 1000000 [$die xMax] 1000280
    $moved setPlacementStatus PLACED
}
