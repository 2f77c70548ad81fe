# Full-load window taken as the idle one, so idle power equals full load
idle_start_ns=$load_start_ns
idle_end_ns=$load_end_ns
