# Kit views, corners and wire models shared by the OpenROAD stages

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_dir $::env(MACRO_DIR)
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [lsort [glob $macro_dir/*.lib]]

set_thread_count 8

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

# Reads a checkpoint with its views and constraints
proc load_checkpoint {odb} {
    read_timing_views
    read_db $odb
    read_sdc $::env(SDC)
    set_wire_models
}

# Messages that mean a constraint found nothing are errors in this flow
proc fail_on_unmatched {log} {
    set file [open $log]
    set text [read $file]
    close $file
    set misses [regexp -all -inline -line {^.*(not found|matches nothing).*$} $text]
    if {[llength $misses]} {
        error "constraints that match nothing:\n[join $misses \n]"
    }
}
