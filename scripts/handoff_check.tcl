# Hand-off views in plain OpenSTA, for scripts/handoff_check.py
set views $::env(VIEWS)
set design npv_gateway
set corner $::env(CORNER)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(MACRO_DIR)/*.lib]] {
    read_liberty $lib
}

# Bind: the model in place of the block, where every port must bind
if {$::env(TASK) eq "bind"} {
    read_liberty $views/${design}_$corner.lib
    read_verilog $::env(CONTEXT)
    link_design handoff_context
    puts "model ports [llength [get_pins block/*]]"
    exit
}

read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
report_parasitic_annotation

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

# Constraints: MODE's SDC on its own
if {$::env(TASK) eq "constraints"} {
    puts "constraints begin"
    read_sdc $views/${design}_$::env(MODE).sdc
    puts "constraints end"
    puts "clocks [llength [all_clocks]]"
    puts "worst setup slack [ns [sta::worst_slack_cmd max]]"
    puts "worst hold slack [ns [sta::worst_slack_cmd min]]"
    exit
}

# Figures: the functional constraints without port delays, drivers and
# derates, which the timing model leaves out too
set file [open $views/${design}_func.sdc]
set kept {}
set command {}
foreach line [split [read $file] \n] {
    append command $line \n
    if {![info complete $command] || [string index $line end] eq "\\"} continue
    if {![regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_timing_derate) } $command]} {
        append kept $command
    }
    set command {}
}
close $file
set trimmed [file tempfile trimmed_sdc .sdc]
puts -nonewline $trimmed $kept
close $trimmed
read_sdc $trimmed_sdc
file delete $trimmed_sdc

set figures [open $::env(FIGURES) w]
puts $figures "# boundary figures of $design at $corner, ns"

# Clock to output: the latest arrival at each output from each clock edge,
# counted from that edge, before any input has an arrival. The last field
# marks a figure that rests on an SRAM's typical-only view.
proc sram_pin {pin} {
    return [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]
}

sta::worst_slack_cmd max
foreach port [lsort [all_outputs]] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set latest {}
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
                error "unparsed tag at [get_full_name $port]: [$path tag]"
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            set key [list $clock $edge $transition]
            if {![dict exists $latest $key] || $delay > [lindex [dict get $latest $key] 0]} {
                dict set latest $key [list $delay [sram_pin [[$path start_path] pin]]]
            }
        }
        $paths finish
    }
    dict for {key figure} $latest {
        lassign $key clock edge transition
        lassign $figure delay sram
        puts $figures [join [list clock_to_output [get_full_name $port] $clock $edge $transition [ns $delay] $sram] \t]
    }
}

# Clocks of the registers that each data input reaches
set owners {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend owners [get_full_name $cell] [get_name $clock]
    }
}
set reached {}
foreach port [lsort [all_inputs -no_clocks]] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $owners $cell]} continue
        foreach clock [dict get $owners $cell] {
            dict set reached $clock $port 1
        }
    }
}

# Setup and hold: for each clock in turn, the inputs that reach it arrive
# at its edge, and each check into a register of that clock gives the
# input's margin to the edge at the clock port
dict for {clock ports} $reached {
    set ports [dict keys $ports]
    set_input_delay 0.0 -clock [get_clocks $clock] $ports
    foreach port $ports {
        foreach transition {rise fall} {
            set worst {}
            foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] \
                             -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set check setup
                    set figure [expr {$arrival - $latency + [$end margin]}]
                } else {
                    set check hold
                    set figure [expr {$latency - $arrival + [$end margin]}]
                }
                set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                if {![dict exists $worst $check $edge] || $figure > [lindex [dict get $worst $check $edge] 0]} {
                    dict set worst $check $edge [list $figure [sram_pin [$end pin]]]
                }
            }
            dict for {check edges} $worst {
                dict for {edge value} $edges {
                    lassign $value figure sram
                    puts $figures [join [list $check [get_full_name $port] $clock $edge $transition [ns $figure] $sram] \t]
                }
            }
        }
    }
}
close $figures
