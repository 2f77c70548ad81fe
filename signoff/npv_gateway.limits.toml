# npv_gateway: sign-off limits from the specification
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the planned 38,000 placed cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 12.0                # crossings and asynchronous inputs, at most one core period

# Clocks: setup uncertainty is 3% of each period, hold 50 ps
[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "cfg"
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

# 53.125 MHz plus 100 ppm
[[timing.clock]]
name = "up0_rx"
modes = ["func"]
period_ns = 18.82
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = "up1_rx"
modes = ["func"]
period_ns = 18.82
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = "up_tx"
modes = ["func"]
period_ns = 18.82
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = "scan"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports: delays are the neighbours' logic and wire
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "srv_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "up0_rx_*"
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "up1_rx_*"
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "up0_tx_*"
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "up1_tx_*"
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[limits]
ir_drop_pct = 3

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each direction moves a 2,148-byte frame in 269 core cycles
[[goal]]
figure = "bench_frame_cycles"
max = 269

# Outline fixed at RTL freeze: a 3:2 rectangle at 47% starting utilization
# (synthesized cells, taps and macros), die 3,199.76 by 2,143.36 um
[[goal]]
figure = "die_area_um2"
min = 6850000
max = 6860000
