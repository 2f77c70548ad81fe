# Two flops cut from their reset tree: one clear on a new undriven net, one
# tied off through a new tie cell. Neither has a source, so both must be
# reported ungrouped.
set block [ord::get_db_block]

proc case_flop {name} {
    set flop [[ord::get_db_block] findInst $name]
    if {$flop eq "NULL"} {
        error "no flop $name for the case"
    }
    set clear [$flop findITerm RESET_B]
    $clear disconnect
    return $clear
}

set clear [case_flop {buffer_write_enable$_DFF_PN0_}]
$clear connect [odb::dbNet_create $block reset_case_floating]

set clear [case_flop {cfg_irq$_DFF_PN0_}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] reset_case_tie]
set net [odb::dbNet_create $block reset_case_tied]
$clear connect $net
[$tie findITerm HI] connect $net
