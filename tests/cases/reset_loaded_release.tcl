# A 5 pF load on the core reset synchronizer's output: the release must miss
# its period and its recovery check
set release [get_nets -of_objects [get_pins {core_reset_sync.sync_n$_DFF_PN0_/Q}]]
set_load 5.0 $release
