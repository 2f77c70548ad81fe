# Kit views, corners and wire models shared by the OpenROAD stages

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_dir $::env(MACRO_DIR)
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [lsort [glob $macro_dir/*.lib]]

set_thread_count 6

proc read_technology {} {
    global platform_dir macro_dir
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $macro_dir/*.lef]] {
        read_lef $lef
    }
}

# Timing at the slow corner only; the SRAMs have a typical view alone,
# which the SDC derates
proc read_timing_views {} {
    global slow_lib macro_libs
    read_liberty $slow_lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

proc set_wire_models {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# Reads a checkpoint with its views and constraints. A constraint whose
# query finds nothing is only a warning to the timer, and an error here.
proc load_checkpoint {odb} {
    read_timing_views
    read_db $odb
    tee -variable messages [list read_sdc $::env(SDC)]
    set misses [regexp -all -inline -line {^.*(not found|no valid objects|matches nothing).*$} $messages]
    if {[llength $misses]} {
        error "constraints that match nothing:\n[join $misses \n]"
    }
    set_wire_models
}
