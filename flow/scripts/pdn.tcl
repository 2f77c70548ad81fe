# Power grid: met1 rails, met4 straps between macros, met5 straps over everything
source $::env(FLOW_DIR)/platform.tcl

read_technology
read_db $::env(IN)

# Supplies, SRAMs included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The met4 straps stop at the macros' halos, and the met5
# straps run to the west and east edges, where they become the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# The met4 straps, and the via stacks from met1 that stand under them,
# block vertical tracks: in grt-6 the tiles with a strap had 11 tracks
# where others had 15 or 16, and the west strip overflowed vertically by a
# few tracks a tile. One strap pair every 54.28 um serves the rails, which
# carry some 16 nA/um, with microvolts of drop between straps.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Each SRAM's met4 vccd1 and vssd1 pins meet the met5 straps above it
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin on its net
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

write_db $::env(OUT)
