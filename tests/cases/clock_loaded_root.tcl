# A 2 pF load on the core clock's root mux output: core insertion must fail
set root [get_nets -of_objects [get_pins core_clock_mux.mux_cell/X]]
set_load 2.0 $root
