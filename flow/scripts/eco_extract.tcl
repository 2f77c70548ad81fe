# Parasitics of the routed design for the timing ECO, one corner a
# session: the PDK's extraction rules for the corner (max at the slow,
# nom at the typical, min at the fast corner) and the platform's via
# resistances, written as SPEF. The database read here is not written
# back: extract_parasitics orders every wire into long paths with their
# vias inline and drops the router's patches, in a form that the router
# misreads (runs/15_eco_reroute.rst), so the ECO sessions read these
# files into a database whose wires stay as the router wrote them.
source $::env(FLOW_DIR)/scripts/corners.tcl
set_thread_count 4

set rules [dict get {slow max typical nom fast min} $::env(ECO_CORNER)]
read_db $::env(IN)
set_wire_models
# As in the ECO sessions, which must name the nets as this file does
separate_net_names
# With KIT_CUTS=1 (the eighth ECO pass on), each cut layer takes the
# resistance that the kit's technology LEF gives it (mcon 9.30, via 4.50,
# via2 and via3 3.41, via4 0.38 ohm), as the sign-off's parasitics do.
# Without it the cuts keep what set_wire_models wrote: in this session,
# which reads no Liberty, the platform's figures in kilohms are taken as
# ohms (mcon 0.0092 ohm, via3 0.00038 ohm), so that the vias count for
# nothing. On route-13 at ss_100C_1v60, the SPEF with the kit's cuts
# equals the sign-off's byte for byte, while the one without them reads
# setup 0.09 ns better and clock arrivals up to 0.054 ns earlier
# (runs/21_rebuild.rst).
if {[info exists ::env(KIT_CUTS)] && $::env(KIT_CUTS)} {
    set tlef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set file [open $tlef]
    set layer ""
    set type ""
    set cuts 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} {
                error "cut layer $layer of $tlef is not in the database"
            }
            puts "eco_extract: $layer [$tech_layer getResistance] -> $ohms ohm"
            $tech_layer setResistance $ohms
            incr cuts
        }
    }
    close $file
    if {$cuts != 5} {
        error "$cuts cut resistances read from $tlef, 5 expected (mcon, via, via2, via3, via4)"
    }
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
