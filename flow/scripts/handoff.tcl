# Hand-off views of the final database, one kind of view a session
source $::env(FLOW_DIR)/platform.tcl

# The corner sessions run side by side
set_thread_count 2

set design npv_gateway
set views $::env(OUT)
file mkdir $views

# Corners of the sign-off limits, each with its own RC corner
set rc_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc read_corner_views {corner} {
    global cell_lib_dir macro_libs
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

switch $::env(VIEW) {
    abstract {
        read_db $::env(ODB)

        # Obstructions cover every layer the block uses, pins excepted
        write_abstract_lef -bloat_occupied_layers $views/$design.lef

        # Fill and taps carry only the rails, so the logical netlist leaves them out
        write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $views/$design.v
        write_verilog -include_pwr_gnd $views/${design}_pwr.v
    }

    parasitics {
        set corner $::env(CORNER)
        read_corner_views $corner
        read_db $::env(ODB)

        set rules $rules_dir/rules.openrcx.sky130A.[dict get $rc_corners $corner].calibre
        extract_parasitics -ext_model_file $rules
        write_spef $views/${design}_$corner.spef
    }

    constraints {
        # All three corners at once, so that each port budget counts from
        # the register nearest the mean clock arrival at every corner. The
        # SPEF of each corner must be written first.
        set corners [dict keys $rc_corners]
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
            foreach lib $macro_libs {
                read_liberty -corner $corner $lib
            }
        }
        read_db $::env(ODB)
        foreach corner $corners {
            read_spef -corner $corner $views/${design}_$corner.spef
        }

        set ::clock_tree_built 1
        tee -variable messages [list read_sdc $::env(SDC)]
        set misses [regexp -all -inline -line {^.*(not found|no valid objects|matches nothing).*$} $messages]
        if {[llength $misses]} {
            error "constraints that match nothing:\n[join $misses \n]"
        }
        set mode [file rootname [file tail $::env(SDC)]]
        write_sdc -no_timestamp $views/${design}_$mode.sdc
    }

    model {
        set corner $::env(CORNER)
        read_corner_views $corner
        read_db $::env(ODB)
        read_spef $views/${design}_$corner.spef

        # From the functional SDC without its driving cells, because
        # write_timing_model would count their delay at the clock ports into
        # every arc, and the chip times its own drivers
        set file [open $views/${design}_func.sdc]
        set constraints [read $file]
        close $file
        set undriven [file tempfile undriven_sdc .sdc]
        puts $undriven [regsub -all -line {^set_driving_cell .*$} $constraints {}]
        close $undriven
        read_sdc $undriven_sdc
        file delete $undriven_sdc

        set model $views/${design}_$corner.lib
        write_timing_model -library_name ${design}_$corner -cell_name $design $model

        # Scalar ports with brackets in their names (a split bus) are written
        # with escaped brackets, which Liberty readers keep as part of the
        # name, so that no instance port binds. Plain brackets bind.
        set file [open $model]
        set library [read $file]
        close $file
        set file [open $model w]
        puts -nonewline $file [string map {\\\[ \[ \\\] \]} $library]
        close $file
    }

    default {
        error "unknown VIEW $::env(VIEW)"
    }
}
